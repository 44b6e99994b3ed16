.. ------------------------------------------------------------------------------
.. interface.rst   Ports, protocols and registers of tge
.. ------------------------------------------------------------------------------

=========================
Enkianthus-TGE interface
=========================

1 Ports
=======

The ports are grouped by interface, and each interface has its own die edge.
The stream and test ports are synchronous to ``clk``, and the register port is
synchronous to ``reg_clk``. The two clocks are asynchronous to each other.

.. table:: Ports of tge

   ====== ============ ==== ===== ==============================================
   Edge   Port         Dir  Width Function
   ====== ============ ==== ===== ==============================================
   West   in_valid     in   1     beat valid
   West   in_start     in   1     first beat of a block
   West   in_tag       in   3     track tag, taken from the first beat
   West   in_data      in   32    four samples, sample 0 in bits 7:0
   West   in_grant     out  1     level, one block may start while high
   East   out_valid    out  1     beat valid
   East   out_start    out  1     first beat of a block
   East   out_tag      out  3     the block's track tag
   East   out_data     out  40    four 10-bit samples, sample 0 in bits 9:0
   North  reg_clk      in   1     register port clock, 250 MHz at most
   North  reg_rst_n    in   1     register port reset, active low
   North  reg_req      in   1     four-phase request
   North  reg_write    in   1     1 for a write, 0 for a read
   North  reg_addr     in   8     word address
   North  reg_wdata    in   32    write data
   North  reg_ack      out  1     four-phase acknowledge
   North  reg_rdata    out  32    read data, valid while reg_ack is high
   South  clk          in   1     main clock, 1.45 GHz
   South  rst_n        in   1     main reset, active low
   South  test_mode    in   1     test mode, 0 in operation
   South  scan_en      in   1     scan shift enable, 0 in operation
   South  scan_in      in   16    scan chain inputs
   South  scan_out     out  16    scan chain outputs
   ====== ============ ==== ===== ==============================================

Samples are two's complement. While ``out_valid`` is low, ``out_start``,
``out_tag`` and ``out_data`` are 0.

2 Input stream
==============

A block is 960 beats of four samples. The upstream may start a block only
while ``in_grant`` is high, with a beat that has ``in_valid`` and ``in_start``
high. That beat opens the block, is its beat 0 and gives the block's tag. The
next 959 beats with ``in_valid`` high are the rest of the block, with idle
cycles allowed between them. The block closes when its 960th beat is accepted.

``in_grant`` rises at the 12th ``clk`` edge after ``rst_n`` rises, or the 13th
with a late first synchronizer stage, and falls in the cycle after a block
opens. It rises again 2,369 cycles after that block's last
beat was accepted. It is low while the main domain is in reset. A block's
first beat may come in the same cycle in which ``in_grant`` rises.

.. table:: Beats that are not taken

   ============================================== ============== ==================
   Beat                                           Outcome        Counter
   ============================================== ============== ==================
   in_valid high, no block open, in_grant low     dropped        DROP_COUNT
   in_valid high, no block open, in_start low     dropped        DROP_COUNT
   in_start high inside an open block             taken as data  START_ERRORS
   ============================================== ============== ==================

A beat beyond the 960th falls in the first two rows. After a main reset in the
middle of a block the remaining beats of that block are dropped and counted,
and the next block is the first one that opens on a later grant. in_tag is
read only on the opening beat.

At the full rate (beat 0 in the cycle in which ``in_grant`` rises and no idle
cycles) blocks are 3,328 cycles apart. The rate of eight tracks at 190
Msample/s (1.52 Gsample/s) allows the upstream 333 cycles in total of delay
after the grant and idle cycles inside a block. Blocks are then 3,661 cycles
apart (2,526.1 ns at 690 ps), which also holds at exactly 1.45 GHz.

3 Output stream
===============

Each block gives 960 output beats in 960 consecutive cycles. Beat *g* carries
resampled samples 4g to 4g + 3 of the block, sample 4g + m in
``out_data[10m+9:10m]``. ``out_start`` is high with beat 0, and ``out_tag``
carries the block's tag with every beat. The last beat appears exactly 3,328
cycles after the block's last input beat was accepted (``latency_cycles``).
The output has no backpressure. A main reset stops the output, and lowers
``in_grant``, at the fifth ``clk`` edge after ``rst_n`` falls, or the sixth with
a late first synchronizer stage.

4 Register port
===============

4.1 Handshake
-------------

The port is a four-phase handshake in the ``reg_clk`` domain. ``reg_clk``
runs at 250 MHz at most (a period of 4.0 ns or longer) and has no lower
bound. It is asynchronous to ``clk``, and every rule of this section holds at
every ``reg_clk`` period from 4.0 ns up.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and only while ``reg_ack`` is low.
2. The engine executes the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. For a write it is 0.
3. The host lowers ``reg_req``, and the engine then lowers ``reg_ack``.

The host keeps the request inputs stable until ``reg_ack`` rises. The register
file is in the main clock domain. The request crosses as a level and the
acknowledge returns as a level, both reset to 0. ``reg_ack`` rises between 2
and 12 ``reg_clk`` cycles after ``reg_req`` is sampled high when both domains
are out of reset. It falls within 4 ``reg_clk`` cycles after ``reg_req`` is
sampled low, also while the main domain is in reset. Accesses are executed
one at a time in the order given, so a read after a write to the same address
returns the written value.

4.2 Resets
----------

Both resets are active low, and may be asserted asynchronously at any time.
Each goes through a two-stage synchronizer in its own domain and a pipeline to
the units. In test mode a low reset port asserts its reset without waiting
for the synchronizer, which still times the release. ``in_grant`` and the
output stream ports are then cleared by the third ``clk`` edge after ``rst_n``
falls, and ``reg_ack`` and ``reg_rdata`` by the third ``reg_clk`` edge after
``reg_rst_n`` falls.

.. table:: Resets

   =========== ====================== ================================================
   Reset       Minimum low time       Effect
   =========== ====================== ================================================
   rst_n       16 clk cycles          aborts the block in process and the block being
                                      loaded, lowers in_grant and out_valid and
                                      returns every register to its reset value
   reg_rst_n   8 reg_clk cycles       returns the handshake to idle and lowers reg_ack
   =========== ====================== ================================================

The minimum of ``rst_n`` depends on no other clock.

At power-up both clocks run and both resets are held low together for at
least their minimum low times. Until a reset has passed its synchronizer and
pipeline, the outputs of its domain are undefined for the edges that the
table gives, counted from the first edge of each clock. The larger figure
applies when the first synchronizer stage takes the reset one cycle late.

.. table:: Outputs at power-up

   ========================================== ======= =============== =================
   Outputs                                    Clock   Undefined edges With a late stage
   ========================================== ======= =============== =================
   ``in_grant`` and the output stream ports   clk     first 4         first 5
   ``reg_ack`` and ``reg_rdata``              reg_clk first 4         first 5
   ========================================== ======= =============== =================

In release 2.1 the resets may then be released in either order and with any
offset, and these rules hold.

- From the ``clk`` edge at which the main reset has taken effect, the first
  after the undefined edges of the table, no register access is executed
  that a host did not request.
- From the rise of ``reg_rst_n``, ``reg_ack`` stays low until the first
  request.
- After both resets have ended, every register holds its reset value
  (section 5.1) until it is written.

Releases 1.1 and 2.0 keep the power-up order rule of their integration
notes, in which ``reg_rst_n`` is released before ``rst_n``. In every release
the first access may be requested in the first ``reg_clk`` cycle after
``reg_rst_n`` rises, and the first block may start as soon as ``in_grant`` is
high.

A reset of one domain alone has these outcomes.

- A request that is pending when the main domain is reset is executed once
  after the main domain leaves reset, and is then acknowledged normally.
- An access whose acknowledge was raised before the main reset is not
  executed again.
- If ``reg_ack`` is high when the main domain is reset, it stays high until
  ``reg_req`` falls.
- The acknowledge of an access that the main domain executed before the reset
  can still rise up to 2 ``reg_clk`` cycles plus 6 ``clk`` cycles after
  ``rst_n`` falls. No other acknowledge rises while the main domain is in
  reset, and none rises after that window until ``rst_n`` has risen.
- After a main reset, ``reg_ack`` rises at most 7 ``reg_clk`` cycles plus 10
  ``clk`` cycles after ``rst_n`` rises, or 12 ``reg_clk`` cycles after
  ``reg_req`` is sampled high, whichever is later.
- After a register port reset, a new request is taken only once the main
  domain has dropped the acknowledge of any access still in flight.
- In release 2.1 the main domain starts no register access after the fourth
  ``clk`` edge that follows the fall of ``reg_rst_n``, until ``reg_rst_n``
  has risen again. An access that it started up to that edge completes.
- An access in flight when ``reg_rst_n`` falls is executed once or not at
  all.
- The first request after a register port reset is acknowledged within the
  12 ``reg_clk`` cycles of section 4.1, also when it is raised in the first
  cycle after ``reg_rst_n`` rises. The cycles are counted from the first
  rising ``reg_clk`` edge after ``reg_req`` rose.
- No port accepts a transfer while the logic behind it is in reset.

5 Registers
===========

5.1 Configuration
-----------------

Configuration registers are written into a staged set. A write to COMMIT
copies the whole staged set into a pending set in one cycle. When the next
block opens, a pending set becomes the active set that the engine uses for
that block. Reads of configuration registers return the staged values. A
commit in the cycle in which a block opens applies to the block after it. A
second commit before the next block opens replaces the pending set.

.. table:: Register map (word addresses)

   ========== ============== ==== ============ ========================================
   Address    Name           Kind Reset        Content
   ========== ============== ==== ============ ========================================
   0x00       ID             R    0x54474501   identifier and version
   0x01       TARGET         RW   0x20404020   h0 in 7:0, h1 in 15:8, h2 in 23:16, h3 in 31:24, signed
   0x02       COMMIT         W    -            any write commits the staged set; reads 0
   0x08 + t   PHASE[t]       RW   0            start phase of track t, signed, 2^-24 sample
   0x10 + t   FREQ[t]        RW   0            frequency of track t in 19:0, signed, 2^-24 sample per sample
   0x18 + t   GAIN[t]        RW   0x1000       gain of track t in 14:0, 2^-12
   0x20       STATUS         R    0            last finished block: sequence in 15:0, tag in 18:16;
                                               commit pending in 20, block in process in 21
   0x21       FIT_VALID      R    0            snapshot: pass 1 valid flags in 15:0, pass 2 in 31:16
   0x23       DROP_COUNT     R    0            dropped beats, 16 bits, saturating
   0x24       START_ERRORS   R    0            in_start beats inside a block, 16 bits, saturating
   0x30 + s   FIT[s]         R    0            snapshot: segment s of pass 2, phase_fix in 15:0,
                                               gain_fix in 31:16
   ========== ============== ==== ============ ========================================

t is the track tag (0 to 7) and s the segment (0 to 15). Unused bits of a
written register are ignored and read as 0, except FREQ, whose bits 31:20 read
as copies of bit 19. Writes to read-only or unused addresses are ignored, and
reads of unused addresses return 0.

5.2 Status
----------

The status of a block is updated in the cycle of its last output beat: the
sequence count (blocks finished since the main reset, modulo 2^16), its tag,
the valid flags of both passes and the 16 FIT words. It stays until the next
block finishes. Reading STATUS returns the live sequence and tag and copies the
live FIT_VALID and FIT words into a snapshot. Reads of FIT_VALID and FIT return
the snapshot, so a read of STATUS followed by the other words gives one block's
status even when a block finishes in between. A main reset clears the status
and the snapshot.

6 Shared resources
==================

The table lists every place where two requests can meet, and the outcome.

.. table:: Meeting requests

   ========================================== ==================================================
   Requests                                   Outcome
   ========================================== ==================================================
   configuration write during a block         goes to the staged set; no effect on the block
   COMMIT during a block                      pending until the next block opens
   COMMIT in the cycle a block opens          applies to the following block
   status read across a block end             STATUS snapshot gives one block's words
   window memory read and write               always different windows, so never one address
   bank write and bank read                   never the same bank: loading and processing
                                              buffers differ
   interpolator and output resampler          never the same cycle: passes and final resample
                                              are separate phases
   two register accesses                      executed in order, one at a time
   ========================================== ==================================================
