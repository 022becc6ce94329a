==========================================
Tolima-MRG Merge Engine: Memory Map
==========================================

.. ---------------------------------------------------------------------------
.. memory_map.rst : the 36 memory macros, banks and bit slices
.. ---------------------------------------------------------------------------

1. Memories
===========

Tolima-MRG contains 36 single-port memories, every one a ``fakeram_256x64``
macro of the ASAP7 kit (256 words of 64 bits) behind the wrapper
``mrg_sram_256x64``, whose macro instance is ``u_macro``. The 256x128 memory of
the original architecture is withdrawn, so each 128-bit bank is built from two
macros at one address. Each merge engine holds eight macros and the top holds
four.

2. Merge Engine Banks
=====================

Each engine ``u_engine_N`` (N = 0 to 3) contains the eight macros listed in the
following table. A buffer row holds four 32-bit fields, field i in bits
32i+31:32i of the 128-bit row. A key row holds one key field of four records
and a value row holds the values of four records (specification, Data
Format).

=============================================  ============  ===========
Instance path below ``u_engine_N``             Bank          Row bits
=============================================  ============  ===========
``u_a_keys/u_sram_low/u_macro``                A keys        63:0
``u_a_keys/u_sram_high/u_macro``               A keys        127:64
``u_b_keys/u_sram_low/u_macro``                B keys        63:0
``u_b_keys/u_sram_high/u_macro``               B keys        127:64
``u_a_values/u_sram_low/u_macro``              A values      63:0
``u_a_values/u_sram_high/u_macro``             A values      127:64
``u_b_values/u_sram_low/u_macro``              B values      63:0
``u_b_values/u_sram_high/u_macro``             B values      127:64
=============================================  ============  ===========

The four engines give 32 macros. In the layout each engine's macros form one
row along its south edge in mirrored pairs, from west to east A keys, B keys,
A values and B values.

3. Sample Tables
================

The top contains the two sample tables, each 256 keys of up to four fields.
The macros are listed in the following table. Within a 64-bit word the lower
field number is in bits 63:32.

=============================================  ============  ===========
Instance path                                  Bank          Fields
=============================================  ============  ===========
``u_sample_a/u_sram_fields01/u_macro``         A samples     0 and 1
``u_sample_a/u_sram_fields23/u_macro``         A samples     2 and 3
``u_sample_b/u_sram_fields01/u_macro``         B samples     0 and 1
``u_sample_b/u_sram_fields23/u_macro``         B samples     2 and 3
=============================================  ============  ===========

Address i of a sample table holds sample i of its side.
