Nettle-ATN interface
====================

Nettle-ATN (module ``atn_unit``) takes key and query rows on one valid/ready
port, scores every key against the query rows that are loaded, and sends
probabilities, running maxima and final sums on a second valid/ready port.
Software programs the unit through a four-phase register port on its own
clock. This document gives what you see at the ports and registers. The
arithmetic and the pipeline are in the plan.

Clocks and resets
-----------------

=============  =====  ==========================================================
Port           Dir    Meaning
=============  =====  ==========================================================
clk_core       in     core clock, 1111 ps
rst_core_n     in     core reset, active low, asserted asynchronously
clk_reg        in     register clock, 10 ns or slower, asynchronous to clk_core
rst_reg_n      in     register reset, active low, asserted asynchronously
=============  =====  ==========================================================

Every port except the register port is timed on ``clk_core``. The register port
is timed on ``clk_reg``. Either clock may stop between register accesses. The
core runs without ``clk_reg``, and without ``clk_core`` the register domain
answers the accesses that do not go to the core (see `Resets`_) while the
others wait.

Key and query port
------------------

=============  =====  =====  ===================================================
Port           Dir    Width  Meaning
=============  =====  =====  ===================================================
key_valid      in     1      a beat is offered
key_ready      out    1      the beat is taken at this edge if key_valid is 1
key_data       in     64     eight FP8 E4M3 elements
key_token      in     11     token index, read on beat 0 of a row
key_query      in     1      1 for a query row, 0 for a key, read on beat 0
=============  =====  =====  ===================================================

A row holds 64 elements and arrives in eight beats. Element ``8b + i`` of a row
is in ``key_data[8i+7:8i]`` of beat ``b``. The unit counts beats itself, so the
first beat taken after reset is beat 0 of a row, and every eighth beat after it
starts the next row. The sender may leave gaps between beats of a row.
``key_token`` and ``key_query`` are read on beat 0 only.

``key_ready`` is registered. Beats 1 to 7 of a row are always taken once beat 0
has been taken, unless a core reset intervenes. At a row boundary ``key_ready``
is low while any of these holds:

* the core is in reset, or its delayed reset has not yet been released;
* the memory BIST is running, or is about to start;
* every output record is taken (see `Output records`_), even for a row that
  would need none;
* the sum buffer still holds the sums of an earlier block, and the next row can
  end the open block (the block has a key, or KEY_COUNT is 1).

Probability port
----------------

=============  =====  =====  ===================================================
Port           Dir    Width  Meaning
=============  =====  =====  ===================================================
prob_valid     out    1      a beat is offered
prob_ready     in     1      the beat is taken at this edge if prob_valid is 1
prob_kind      out    2      0 BEGIN, 1 MAX, 2 PROB, 3 SUM
prob_row       out    5      query row of lane 0
prob_mask      out    4      lanes that carry a value
prob_token     out    11     see the table of beats
prob_data      out    64     lanes, see the table of beats
=============  =====  =====  ===================================================

An offered beat stays unchanged until it is taken. Lanes whose mask bit is 0
carry zero.

.. list-table::
   :header-rows: 1

   * - Kind
     - prob_row
     - prob_mask
     - prob_token
     - prob_data
   * - BEGIN
     - 0
     - 0000
     - block's first key
     - number of query rows N, in bits [4:0]
   * - MAX
     - 4g
     - rows of the group whose m rose
     - key
     - lane j in bits [16j+15:16j]: m of row 4g+j (signed)
   * - PROB
     - 4g
     - loaded rows of the group
     - key
     - lane j in bits [16j+15:16j]: p of row 4g+j (BF16)
   * - SUM
     - 2g
     - loaded rows of the pair
     - block's last key
     - lane j in bits [32j+31:32j]: l of row 2g+j (FP32)

Rows are grouped in fours (rows ``4g`` to ``4g+3``) for MAX and PROB beats and
in twos (rows ``2g`` and ``2g+1``) for SUM beats. A group with no loaded row is
skipped. The beats of a block come in this order:

#. BEGIN, with the block's first key;
#. for each key, the MAX beats of the groups that have a row whose maximum rose
   (every loaded row rises on the block's first key), in increasing ``g``,
   then the PROB beats of every group with a loaded row, in increasing ``g``;
#. after the last key's PROB beats, the SUM beats in increasing ``g``.

Every beat of a key comes before any beat of the next key. A block with no key
sends nothing. A key needs at most ``ROWS / 2`` beats (four at
``ROWS_PER_TILE`` = 1, eight at 2), so the port sustains one key every eight
cycles even when every maximum rises.

Register port
-------------

=============  =====  =====  ===================================================
Port           Dir    Width  Meaning
=============  =====  =====  ===================================================
reg_req        in     1      request, four-phase
reg_ack        out    1      acknowledge, four-phase
reg_write      in     1      1 for a write, 0 for a read
reg_addr       in     8      register address
reg_wdata      in     32     write data
reg_rdata      out    32     read data, valid while reg_ack is 1
=============  =====  =====  ===================================================

You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` set,
and hold them until ``reg_ack`` rises. You then lower ``reg_req``, and the unit
lowers ``reg_ack``. The next request may rise once ``reg_ack`` is low.
``reg_ack`` rises only after the access is complete, including any write into
the core domain or the position table.

Register map
~~~~~~~~~~~~

=========  ============  ======  ============  ===================================================
Address    Name          Access  Reset         Meaning
=========  ============  ======  ============  ===================================================
0x00-0x1F  INV_FREQ[n]   RW      0             inverse frequency of pair n, unsigned fraction of a turn per position step (value / 2^32)
0x20       BAND_SPLIT    RW      0             bits [5:0] T, pairs in the time band; bits [13:8] H, pairs in the height band
0x21       SCORE_SCALE   RW      0x3F800000    FP32 factor applied to every score
0x22       KEY_COUNT     RW      0             bits [11:0]: keys in a block, 0 for no limit
0x23       CONTROL       RW      0             bit 0 BIST_REQUEST: write 1 to request the memory BIST; a 0, or a 1 while a request waits or the BIST runs, has no effect; reads 1 until the BIST ends
0x24       STATUS        R/W1C   see below     sticky and live status bits
0x25       ID            R       0x41544E01    identification
0x28       POS_ADDR      RW      0             bits [10:0]: position table entry for POS_LO, POS_HI and POS_READ
0x29       POS_LO        RW      0             bits [31:0] of the entry to be written
0x2A       POS_HI        RW      table         write: bits [38:32] of the entry in bits [6:0], and writes the entry; read: bits [38:32] of the entry at POS_ADDR
0x2B       POS_READ      R       table         bits [31:0] of the entry at POS_ADDR
=========  ============  ======  ============  ===================================================

POS_HI and POS_READ read the position table, which no reset clears, so
after reset they return whatever entry 0 holds. Other addresses read as zero
and ignore writes. Fields outside the listed bits read as zero. INV_FREQ,
BAND_SPLIT, SCORE_SCALE and KEY_COUNT read back the value that was written,
not the working copy in use.

A position table entry holds the token's time position in bits [12:0], its
height position in bits [25:13] and its width position in bits [38:26].
POS_ADDR and POS_LO are held in the register domain. A write to POS_HI sends
the address and the whole entry to the core in one access, so a core reset
between the writes cannot misdirect it.

STATUS
~~~~~~

===  ==============  ======  =====  ===============================================================
Bit  Name            Access  Reset  Meaning
===  ==============  ======  =====  ===============================================================
0    CORE_RESET      W1C     1      the core was reset and its registers were cleared
1    TABLE_STALE     W1C     1      the position table must be written; set by a core reset, which may have cut a BIST, and when the BIST starts
2    CLAMP           W1C     0      a score was clamped to [-32768, 32767]
3    BIST_DONE       W1C     0      the BIST has ended
4    BIST_FAIL       W1C     0      the BIST found a mismatch
5    BIST_BUSY       R       0      the BIST is requested or running
6    BLOCK_ACTIVE    R       0      a block is open, from beat 0 of its first query row to beat 0 of its last key; it stays set when a query row ends one block and opens the next
8    CORE_IN_RESET   R       \-     the core domain is in reset
===  ==============  ======  =====  ===============================================================

STATUS is read from copies held in the register domain, each bit through its own
synchronizer, so a read returns the state of two or three ``clk_reg`` cycles
before. You clear a W1C bit by writing 1 to it. The write goes to the core
domain and waits while the core is in reset. Clear TABLE_STALE only after you
have written the whole position table.

Test port
---------

=================  =====  =====  ===============================================
Port               Dir    Width  Meaning
=================  =====  =====  ===============================================
test_mode          in     1      0 in func, 1 in shift; bypasses the reset synchronizers
test_scan_enable   in     1      0 in func, 1 in shift
test_scan_in       in     44     scan chain inputs
test_scan_out      out    44     scan chain outputs
test_bist_start    in     1      a rising edge requests the memory BIST; hold each level for at least two clk_core cycles. An edge while the core is in reset or before its delayed reset is released may be lost.
test_bist_done     out    1      high once a BIST has ended; low after a core reset and while a BIST runs
test_bist_fail     out    1      the last BIST found a mismatch
=================  =====  =====  ===============================================

Chains 0 to 31 run through the tiles (tile ``t`` holds chains ``4t`` to
``4t+3``). Chains 32 to 42 hold the unit's ``clk_core`` flops and chain 43 its
``clk_reg`` flops. ``test_bist_start`` is asynchronous and passes a
synchronizer.

Blocks
------

A block starts with up to ``ROWS = 8 x ROWS_PER_TILE`` query rows (eight at the
chosen ``ROWS_PER_TILE`` of 1). The n-th query row of a block is row n. Keys follow. Each key is scored
against every loaded row. The block ends in one of these ways:

* after ``KEY_COUNT`` keys, if KEY_COUNT is not zero; the next query row starts
  a new block;
* when a query row arrives after at least one key; that row ends the block and
  becomes row 0 of the next one;
* when a query row arrives while the block already holds ``8 x ROWS_PER_TILE``
  rows and no key; the open block has no key, sends nothing and is dropped, and
  the row becomes row 0 of a new block.

A key that arrives while no block is open is taken and dropped without output.

INV_FREQ, BAND_SPLIT, SCORE_SCALE and KEY_COUNT are copied into working
registers when a block's first query row enters the angle lanes, four cycles
after its beat 0 is taken. Every row of a block therefore uses one table and
one scale, and a write during a block takes effect from the next block. A write
to one of these registers that reaches the core between the first query row's
beat 0 and the copy is completed after the copy.

Output records
--------------

The collector keeps six output records, one for each key in flight, and one sum
buffer. A key takes a record when its beat 0 is taken and frees it after its
last beat (BEGIN, MAX and PROB) has been taken at ``prob_*``. A block that ends
takes the sum buffer when the row that ends it is taken (the last key, or the
query row that ends it early) and frees it after its last SUM beat. A key
dropped with no block open and a block dropped with no key take neither a
record nor the sum buffer. The tiles never stall, so every result has room when
it arrives.

Resets
------

Hold each reset low over at least two rising edges of its own clock. At
power-up, assert both resets together, and hold ``rst_reg_n`` low over at least
three rising ``clk_reg`` edges after ``rst_core_n`` has been low over two rising
``clk_core`` edges. The register domain's request to the core has no defined
value at power-up, and a register reset clears it only once the register
domain's copy of the core's reset state shows the core in reset, so this order
is needed for the register domain to start idle.

A core reset (``rst_core_n`` low) forces ``key_ready`` and ``prob_valid`` low
at once, without waiting for a clock edge. It ends every row and block in
flight and drops every result and output beat that has not been taken. The
working and programmed registers return to their reset values and STATUS
reads CORE_RESET and TABLE_STALE set. The position table keeps its contents.
The release passes a two-stage synchronizer and two further ``clk_core``
stages, and ``key_ready`` rises no earlier than the cycle after the last of
them. The first beat taken after a core reset is beat 0 of a row. The load
unit and the P·V engine share the core reset, so the engine frames blocks by
their BEGIN beats.

Accesses to 0x00 to 0x23 and to POS_HI, STATUS writes and POS_READ reads go to
the core and wait while it is in reset. A waiting access completes after the
release. Every other access is answered in the register domain and does not
wait.

A register reset (``rst_reg_n`` low) lowers ``reg_ack`` at the next rising edge
of ``clk_reg``, keeps it low, and clears POS_ADDR and POS_LO. Its release passes
a two-stage synchronizer. STATUS keeps showing the core's state. The core keeps
its registers and its traffic.

An access counts as sent to the core from the rising ``clk_reg`` edge at which
the register domain raises its request for it. That is the first edge, outside
a register reset, at which ``reg_req`` is high, ``reg_ack`` is low, and the
register domain holds no earlier request and sees the core's acknowledge low.
A register reset keeps the request of an access that the core has not yet
acknowledged, as long as the register domain sees the core out of reset
(STATUS.CORE_IN_RESET clear) at every rising ``clk_reg`` edge from the
assertion until the release has passed the synchronizer. The core then
completes the access, for example a POS_HI write or POS_READ read that waits
for the memory BIST, or a working register write held for a block's copy.
``reg_ack`` stays low for it and its read data are not returned. If a core
reset falls within those edges, the waiting access may be dropped or may
complete after the core's release. After the release, accesses answered in the
register domain are served at once, and an access to the core starts only once
the kept request has completed and the core's acknowledge is low again.

Where requests meet
-------------------

=========================================  =====================================================================================
Requests                                   Outcome
=========================================  =====================================================================================
lookup and position write, one cycle       the lookup is served first and the write follows in the next cycle; a lookup of the
                                           same entry in that cycle reads the old entry, any later lookup the new one
memory BIST and traffic                    the BIST starts at a row boundary at which no block is open or the open block has
                                           no key yet; key_ready stays low while it runs; a request during a block's keys waits;
                                           a block open across the BIST rotates its later keys with the cleared table
memory BIST and register access            position writes and reads wait while STATUS.BIST_BUSY is set (a BIST requested or
                                           running) and hold the register port meanwhile; other registers are served
register write and block start             a write of INV_FREQ, BAND_SPLIT, SCORE_SCALE or KEY_COUNT between beat 0 of a
                                           block's first query row and the copy completes after the copy
query row and block end                    a query row after a key ends the block; the sums carry the last key's token
core reset and key or probability beat     no beat is taken or offered from the assertion until the release; the first
                                           beat after it is beat 0 of a row; beats not yet taken are lost
core reset and register handshake          an access that goes to the core waits for the release and completes then; every
                                           other access does not wait (see Resets)
register reset and register handshake      reg_ack falls at the next clk_reg edge and stays low; the core completes an access
                                           already sent to it, with no reg_ack and no read data, unless a core reset meets
                                           the register reset, when the access may be dropped (see Resets)
two STATUS events on one bit               the bit is sticky; a W1C write and a new event in one cycle leave it set
CONTROL write and test_bist_start          either requests the BIST; a request while one waits or runs has no effect
=========================================  =====================================================================================

Tile ports
----------

The tile (``atn_tile``) is hardened and placed eight times. Its ports are
registered on both sides of its edge, and all of them lie on its spine side.

=================  =====  =====  ===============================================
Port               Dir    Width  Meaning
=================  =====  =====  ===============================================
clk_core           in     1      core clock
rst_core_n         in     1      registered copy of the unit's delayed core reset, synchronous
cfg_tile           in     3      this tile's index, tied at the unit
bc_valid           in     1      a broadcast beat
bc_beat            in     3      beat number
bc_query           in     1      1 for a query row
bc_tile            in     3      target tile of a query row
bc_slot            in     2      target slot of a query row
bc_first           in     1      query row: starts a block (row 0); key: the block's first key
bc_last            in     1      key: the block's last key, its sums follow
bc_end             in     1      query row: ends the open block, its sums follow
bc_data            in     64     the beat's eight E4M3 elements
bc_cos             in     48     cos of lanes 0 to 3, Q2.10, lane k in bits [12k+11:12k]
bc_sin             in     48     sin of lanes 0 to 3, Q2.10
bc_scale           in     32     working SCORE_SCALE of the beat's block
res_valid          out    1      a result word
res_sum            out    1      0 for a key result, 1 for a sum
res_slot           out    2      slot of the word
res_data           out    33     key result {rise, m[15:0], p[15:0]}; sum {0, l[31:0]}
res_clamp          out    1      with a key result, the score was clamped
test_scan_enable   in     1      scan shift, and test enable of the clock gates
test_scan_in       in     4      scan chain inputs
test_scan_out      out    4      scan chain outputs
=================  =====  =====  ===============================================

The control fields (``bc_beat`` aside) hold the same value on all beats of a
row. The tile sends one key result word for each loaded slot of each key, slot
``s`` at ``TILE_LATENCY + s`` cycles after it takes the key's beat 7, and one
sum word for each loaded slot when a block ends, after that block's last key
results and before the next block's first. The ``res_`` port carries at most one
word a cycle and never stalls.
