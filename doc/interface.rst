==========================================
Tolima-MRG Merge Engine: Interface
==========================================

.. ---------------------------------------------------------------------------
.. interface.rst : ports, ring protocol and registers
.. ---------------------------------------------------------------------------

1. Top-Level Ports
==================

The ports of ``tolima_mrg`` are listed in the following table. Core-clock
inputs have 360 ps of input delay and core-clock outputs 450 ps of output
delay, both from the mean clock arrival at the registers. Ring ports have
4.5 ns. A handshake transfers when valid and ready are high at the same rising
edge of ``clk``.

=====================  =====  =======  =========  ==============================
Port                   Dir    Width    Clock      Function
=====================  =====  =======  =========  ==============================
``clk``                in     1                   Core clock, 1.1 GHz
``rst_n``              in     1        async      Core reset, active low, low
                                                  for at least 30 ns (three
                                                  ``ring_clk`` periods)
``ring_clk``           in     1                   Ring clock, 100 MHz
``ring_rst_n``         in     1        async      Ring reset, active low, low
                                                  for at least 20 ns (two
                                                  ``ring_clk`` periods)
``a_in_valid``         in     1        clk        Side A beat valid
``a_in_ready``         out    4        clk        Side A takes engine p's slots,
                                                  bit p for engine p
``a_in_data``          in     512      clk        Eight elements, slot s at
                                                  bits 64s+63:64s
``a_in_elem_valid``    in     8        clk        Valid bit of each slot
``a_in_last``          in     4        clk        Ends a row of engine p's last group
``a_in_sample``        in     1        clk        Beat carries one sample key
``b_in_*``             \-     \-       clk        The same set for side B
``out_valid``          out    1        clk        Some engine presents a beat
``out_ready``          in     1        clk        Consumer takes the beat
``out_data``           out    1024     clk        Sixteen elements, engine p
                                                  owns elements 4p to 4p+3,
                                                  of which the low ``LANES``
                                                  carry results
``out_elem_valid``     out    16       clk        Valid bit of each element
``out_last``           out    4        clk        Last beat of engine p's job
``ring_in_valid``      in     1        ring_clk   Ring byte valid
``ring_in_data``       in     8        ring_clk   Ring byte
``ring_out_valid``     out    1        ring_clk   Ring byte valid
``ring_out_data``      out    8        ring_clk   Ring byte
``scan_en``            in     1        both       Scan shift enable
``scan_in``            in     19       both       Scan chain inputs
``scan_out``           out    19       both       Scan chain outputs
=====================  =====  =======  =========  ==============================

2. West Port
============

Engine p's slots of side A (slots 2p and 2p+1, their element valid bits and
``a_in_last[p]``) are taken at a rising edge of ``clk`` where ``a_in_valid``
and ``a_in_ready[p]`` are both high. A source presents a beat and holds engine
p's slots unchanged until they are taken. Slots whose ready bit is low are not
taken, so a held beat is neither overrun nor lost. ``a_in_ready[p]`` is a
register output. It is high while engine p runs a job whose side A stream has
not ended and the engine's buffer has room.

Once side A's stream for engine p's running job has ended, with the K-th beat
with ``a_in_last[p]`` set or with the single last beat of an empty side,
``a_in_ready[p]`` stays low until the next job starts on engine p. An engine's
data therefore never arrives before its job has started, and the engine
always knows the K of the data it receives. A source may present the next
job's slots at once, and they are taken after that job starts.

Because ``rst_n`` passes a two-stage synchronizer, ``a_in_ready[p]`` falls
within three ``clk`` cycles after ``rst_n`` falls. It stays low while the core
is in reset and after it, until the first job starts on engine p. ``out_valid``
falls within five cycles, once the reset has passed the top's engine reset
register and the engine's own input register.

A beat with ``a_in_sample`` set carries one sample key in slots 0 to K-1 and
no engine data. Its element valid bits are ignored and no engine slot is taken
from it. Sample beats need no ready and are taken whenever ``a_in_valid`` and
``a_in_sample`` are high and the core is out of reset. Samples beyond 256 per
side are dropped.

The stream rules of the specification (Data Format, Input streams) apply to
each engine's slots. A beat may carry data for several engines at once, and
each engine's slots are taken under its own ready bit. Side B works the same
way with the ``b_in_*`` ports.

3. East Port
============

``out_valid`` is the OR of the four engines' valid outputs. Each engine's
``out_ready`` input is driven with the block's ``out_ready`` or the absence of
any beat on the port, so an engine that presents nothing starts a beat only
while the port is idle or moving. In a cycle with ``out_valid`` and ``out_ready`` high,
every engine that presents a beat transfers it. An engine that presents no beat
drives its element valid bits and ``out_last`` bit low. While ``out_ready`` is
low every engine holds its beat unchanged, and engines with results wait. The
order of the results of one engine is the merged order. The results of
different engines are independent, and a split job's output is the
concatenation of engine 0's to engine 3's results.

4. Ring
=======

4.1 Frames
----------

The ring is byte-wide. A frame is seven bytes sent in seven consecutive
``ring_clk`` cycles with valid high. If valid falls within a frame, the
partial frame is discarded. The bytes are given in the following table.

=====  =========================================================
Byte   Content
=====  =========================================================
0      Hop count
1      Operation: 0x01 write, 0x02 read request, 0x03 response
2      Register address
3-6    Data, most significant byte first
=====  =========================================================

A node that receives a write or read request with hop count 0 consumes it.
Otherwise it forwards the frame with the hop count decreased by one. A response
is always forwarded unchanged. Forwarded bytes leave three ``ring_clk``
cycles after they arrive. A frame with any other operation is forwarded unchanged.

A read request is answered by a response frame with hop count 0, the address
of the request and the register's data. The response is sent once the data
is back from the core, after the forwarded traffic queued ahead of it. The node
queues at most 16 bytes. The ring master must leave at least 14 idle
cycles after each read request that it sends to this node.

4.2 Register map
----------------

Addresses below 0x80 are core registers, kept in the ``clk`` domain and
reached through the configuration crossing. Addresses from 0x80 are ring
registers, kept in the ``ring_clk`` domain. Reading an unused address returns
0. Writing it has no effect. Bits that a register does not list read 0,
``JOB1`` reads 0, and a write to a read-only register other than 0x4C has no
effect. The registers are listed in the following table.

===========  ======  ==========================================================
Address      Access  Register
===========  ======  ==========================================================
0x00+16s+w   RW      Pattern slot s (0 to 3), table word w (0 to 7). Word w
                     holds entries 8w to 8w+7, entry e in bits 4(e-8w)+3:4(e-8w)
0x08+16s     RW      Pattern slot s tie order, bit 0 (1 for B-first)
0x40         RW      Default A operand
0x41         RW      Default B operand
0x48         RW      ``JOB0``
0x49         W       ``JOB1``, enqueues the job
0x4C         R       Status (section 4.3)
0x4D         R       Completed job count, bits 15:0, wrapping. A split job
                     counts once, when its last engine ends
0x50+2p+x    R       Region of engine p on side x (0 for A, 1 for B): bits 7:0
                     ``first``, bits 15:8 ``last``, bit 16 ``to_end``
0x58+4j+f    R       Splitter key s(j+1), field f
0x68         R       Sample counts: bits 8:0 side A, bits 24:16 side B
0x80         RW1C    Ring status: bit 0 ``frame_dropped``, sticky, cleared by
                     writing 1. Bit 1 ``core_in_reset``, read only
===========  ======  ==========================================================

4.3 Status register
-------------------

The status register at 0x4C holds the fields in the following table.

=======  ==================================================================
Bits     Field
=======  ==================================================================
2:0      Jobs in the queue, 0 to 4
3        ``queue_overflow``, sticky, cleared by a write to 0x4C
7:4      Engine busy, bit p for engine p. A split job sets all four from
         its start
8        ``split_done``: the regions and splitter keys of the latest split
         job are valid. Cleared when the next split job starts
9        Split job in its sample or search phase
=======  ==================================================================

5. Meeting Requests
===================

The outcome wherever two requests meet on one register or resource is given
in the following table.

=====================================================  ==========================
Case                                                   Outcome
=====================================================  ==========================
Ring write to a setting while a job uses it            The running job keeps the
                                                       values it started with
Write to ``JOB1`` with four jobs queued                Job dropped,
                                                       ``queue_overflow`` set
Sample beat while an engine's region is streaming      Both are taken. A sample
                                                       beat carries no engine
                                                       data
Engine slots presented while their ready bit is low    Not taken. The source
                                                       holds them until they are
                                                       taken
Next job's slots presented before that job starts      Not taken. Ready stays low
                                                       from the end of the
                                                       running job's stream until
                                                       the next job starts
``out_ready`` low while every engine has results       Every engine holds its
                                                       beat. West ready bits fall
                                                       as the buffers fill
Sample beats of a later split job before the current  Cleared with the current
split job's search ends                                job's counters
Ring frame for a core register during a core reset     Dropped, ``frame_dropped``
                                                       set. A read request gets a
                                                       response with data 0
Ring frame during a ring reset                         Not taken. The ring node
                                                       is cleared
Core reset alone                                       Engines, buffers, queue,
                                                       settings and splitter are
                                                       cleared and ``out_valid``
                                                       held low. West ready bits
                                                       stay low until a job
                                                       starts on their engine,
                                                       and the settings must be
                                                       written again
Ring reset alone                                       Ring node and ring
                                                       registers return to their
                                                       defaults. Core settings,
                                                       queued jobs and a running
                                                       job are kept
Ring reset with a job queued                           The job starts with the
                                                       settings written before
                                                       the ring reset
Access in the first cycle after a reset ends           Taken normally. After a
                                                       core reset the west ready
                                                       bits wait for a job start
=====================================================  ==========================

6. Partition Ports
==================

The ports of ``mrg_engine`` are listed in the following table. Every input and
output is registered inside the partition, except ``clk``, the scan enable and
the scan chains.

=====================  =====  =====  ===========================================
Port                   Dir    Width  Function
=====================  =====  =====  ===========================================
``clk``                in     1      Core clock
``rst_n``              in     1      Synchronous reset, active low, from a top
                                     register
``a_wr_valid``         in     1      Row half valid
``a_wr_data``          in     128    Two elements, slot 2p at bits 63:0
``a_wr_elem_valid``    in     2      Element valid bits
``a_wr_last``          in     1      Row end within the side's last group
``a_wr_credit``        out    1      One key row freed
``b_wr_*``             \-     \-     The same set for side B
``cfg_valid``          in     1      Configuration write
``cfg_addr``           in     5      Engine register address (section 7)
``cfg_data``           in     32     Write data
``status``             out    2      Bit 0 busy, bit 1 done pulse
``out_valid``          out    1      Output beat valid
``out_ready``          in     1      Port takes a beat or is idle
``out_data``           out    256    Four elements
``out_elem_valid``     out    4      Element valid bits
``out_last``           out    1      Last beat of the job
``scan_en``            in     1      Scan shift enable
``scan_in``            in     4      Scan chain inputs
``scan_out``           out    4      Scan chain outputs
=====================  =====  =====  ===========================================

Every beat with ``a_wr_valid`` high carries an element valid bit or
``a_wr_last``, and the same holds for side B. Bit 1 of ``status`` pulses for
one cycle once the job's last beat has been taken, and bit 0 falls in that
cycle.

7. Engine Registers
===================

The top writes an engine's job registers before it starts the engine, so a job
keeps its settings. The registers are listed in the following table.

========  ==============================================================
Address   Register
========  ==============================================================
0x00-07   Pattern table words, as in the ring map
0x08      Control: bit 0 tie order B-first, bits 3:1 lane operation,
          bits 5:4 K-1, bit 6 ``lo_open``, bit 7 ``hi_open``
0x09      Default A operand
0x0A      Default B operand
0x10-13   Lower bound, fields 0 to 3
0x14-17   Upper bound, fields 0 to 3
0x1F      Start: any write starts the job
========  ==============================================================

A write to 0x00 to 0x17 while the engine is busy is ignored. A start while
busy is ignored. Write beats may follow the start write from the next cycle.
