=========================================================
R29: Partition clock tree with SLVT buffers, to the tree
=========================================================

.. ---------------------------------------------------------------------------
.. R29_engine_tree_slvt.rst : the partition's tree stage with SLVT buffers
.. ---------------------------------------------------------------------------

1. Why
======

The flat clock insertion (669.5 ps against 595 ps, run R22) is the top's
trunk, 262 to 282 ps from the clock port to the partitions' clock pins at
SS (a probe on run R21: five ``BUFx12f_ASAP7_75t_L`` stages of 22 to 70 ps
each), plus the routed partition's own 346 to 417 ps. A probe on the
signed-off partition (run R19's database, SS) read the clock path to its
latest register, ``u_window/pending[1]``, at 433.2 ps: the clock port, three
tree delay buffers at the root of the register tree (``delaybuf_30`` to
``delaybuf_32``, ``BUFx8``, 117 ps), five tree levels (``BUFx8`` and
``BUFx12f``, 167 ps), three ``clock_balance`` stages (``BUFx4``, 86 ps) and
the leaf. About 200 ps of the path is delay added to meet the gated
branches, which take a clock gate and a subtree more; every stage is an LVT
cell. The tree stage was therefore run again with SLVT buffers, whose
delay at SS is lower, to judge the idea at the tree before any route.

2. Run
======

Run R29 is the partition's tree stage (``make engine-cts``'s ``do-cts``)
on run R19's base placement (``base/3_place.odb``, commit f7646a1's
flow), in the variant ``slvtcts`` on six threads, with two settings on the
command line: ``CTS_BUF_LIST`` = ``BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
BUFx12f_ASAP7_75t_SL`` and ``CLOCK_BALANCE_BUFFER`` = ``BUFx4_ASAP7_75t_SL``.
Nothing else changed; the committed flow still names the LVT buffers.

3. Result
=========

Figures of the tree stage's own session (placement parasitics, SS):

==========================================  ==============  ==============
Figure                                      LVT (base)      SLVT (R29)
==========================================  ==============  ==============
Register sinks before balancing (ps)        334.0 to 454.5  289.5 to 390.1
Register sinks after balancing (ps)         401.6 to 456.3  338.2 to 390.1
Balance buffers                             529             266
Hold buffers of the tree stage's repair     10,476          4,514
Cells after the stage                       46,988          45,601
Setup WNS after the repair (ps)             +0.1            +1.9
Hold, worst after the repair (ps)           8.2             11.8
==========================================  ==============  ==============

Both repairs stopped short of the 12 ps hold margin (RSZ-0064).

4. Reading
==========

The SLVT tree brings the latest register 66 ps earlier at the tree stage
and halves both the balance stages and the hold buffers, since the tree's
clock arrives earlier against the same data paths. The routed partition
read 346.1 to 416.6 ps against 401.6 to 456.3 ps at its tree stage, so a
routed SLVT partition might read about 300 to 350 ps, which with the
present trunk (about 275 ps) still gives about 625 ps flat: the trunk has
to come down too, by SLVT stages or fewer, stronger ones on a higher
layer. Neither the route nor the SLVT share of this variant was measured.
The next partition run is to take these buffers into the committed flow
and carry them to a routed, signed-off partition, and the top's trunk is
to be reworked with it.
