==================================================================
Run R40: Make Signoff From a Clean Checkout With the Latency Change
==================================================================

.. ---------------------------------------------------------------------------
.. R40_clean_checkout_latency.rst : clean rebuild with the run R39 RTL
.. ---------------------------------------------------------------------------

1. What Was Run
===============

The latency change of run R39 was taken into the design on top of commit
905f7e1, and ``make signoff`` was run from a clean clone with an empty build
folder, beside run R38. The first start, at commit e06c179, stopped after
eight minutes at the partition's global route.

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_3/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gate_3_y

Chain 3 of the new partition ends at ``u_permute/value_fifo[0]``, 170 um
east of its port, and its output gate was placed there, so the net from the
gate to the kept port buffer is long. The repair that buffers the scan
enable lifts the case analysis on ``scan_en``, sees that net as live, and
stops on the kept buffer. The port buffers are now freed for that repair
and kept again after it (commit 7233e9e), and the run was started again from
a clean clone of 7233e9e. Sign-off was then also run with ``--record`` and
``--release`` on each level in folders of their own, and the clone was given
the lock so that sign-off's ``lock`` check could compare it.

2. Results
==========

SUMMARY_PLACEHOLDER
