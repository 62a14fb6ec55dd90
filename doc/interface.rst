=====================================
Coaming-LUTMM interface specification
=====================================

Coaming-LUTMM has two weight rows, an activation stream and a result port in the clk_core domain, and an
APB4 slave in the pclk domain. The weight rows and the activation stream are valid/ready. The result port
has no ready, and it sends only as many results as you have given it credits for. This document gives
everything that you can see at these ports and registers, and what happens wherever two requests meet.
The design behind them is in the Coaming-LUTMM specification.

.. include:: spec.rst
   :start-after: .. figures begin
   :end-before: .. figures end

Top ports
=========

LANES is 6, TILE_CHAINS is 13 and TOP_CHAINS is 8, so SCAN_CHAINS is 216. Budgets are the external input
delay (inputs) or the external delay after the port (outputs), counted from the mean clock arrival at the
registers, in the func mode. In the shift mode every port has 3.0 ns. The budgets assume a
BUFx4_ASAP7_75t_R driver on every input and a 5 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 16 6 14 18 10 36

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Notes
   * - clk_core
     - in
     - 1
     - southwest corner
     - clock
     - 1.2 GHz
   * - rst_core_n
     - in
     - 1
     - west
     - async
     - asserted low, asynchronously
   * - wt_n_valid
     - in
     - 1
     - north
     - 330 ps
     - north row beat valid
   * - wt_n_ready
     - out
     - 1
     - north
     - 330 ps
     - from a register, 0 in core reset
   * - wt_n_plane
     - in
     - 8 x LANES x 32 = 1,536
     - north, over each tile
     - 330 ps
     - plane bits
   * - wt_n_scale
     - in
     - 8 x LANES x 8 = 384
     - north, over each tile
     - 330 ps
     - scales, read on the first plane of a pass
   * - wt_n_zero
     - in
     - 8 x LANES x 4 = 192
     - north, over each tile
     - 330 ps
     - zero points, read on the first plane of a pass
   * - wt_s_valid, wt_s_ready, wt_s_plane, wt_s_scale, wt_s_zero
     - as north
     - as north
     - south, under each tile
     - 330 ps
     - south row, same layout
   * - act_valid
     - in
     - 1
     - west
     - 420 ps
     -
   * - act_ready
     - out
     - 1
     - west
     - 420 ps
     - from a register, 0 in core reset
   * - act_data
     - in
     - 64
     - west
     - 420 ps
     - eight activations
   * - res_valid
     - out
     - 1
     - east
     - 375 ps
     - one cycle per result, 0 from the second clk_core edge of core reset, from the result port register
   * - res_data
     - out
     - LANES x 32 = 192
     - east
     - 375 ps
     - six INT32 results, 0 whenever res_valid is 0, from the result port register
   * - res_credit
     - in
     - 1
     - east
     - 375 ps
     - one credit in each cycle in which it is 1
   * - pclk
     - in
     - 1
     - west
     - clock
     - 200 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - west
     - async
     - asserted low, asynchronously
   * - paddr
     - in
     - 12
     - west
     - 2.0 ns
     - byte address
   * - psel, penable, pwrite
     - in
     - 1 each
     - west
     - 2.0 ns
     -
   * - pwdata
     - in
     - 32
     - west
     - 2.0 ns
     -
   * - pstrb
     - in
     - 4
     - west
     - 2.0 ns
     - byte strobes of a write
   * - pprot
     - in
     - 3
     - west
     - 2.0 ns
     - ignored
   * - prdata
     - out
     - 32
     - west
     - 2.0 ns
     - 0 except in the access phase of a read and in an access held open through an APB reset, where
       it has no meaning until pready is 1
   * - pready
     - out
     - 1
     - west
     - 2.0 ns
     - 1 whenever the pclk domain is out of reset, 0 in APB reset
   * - pslverr
     - out
     - 1
     - west
     - 2.0 ns
     - 0 except in the access phase of a failing access and in an access held open through an APB
       reset, where it has no meaning until pready is 1
   * - scan_en
     - in
     - 1
     - west
     - 3.0 ns in shift
     - 0 in functional use
   * - scan_in
     - in
     - SCAN_CHAINS
     - tile chains north and south beside their tile, the top's chains west
     - 400 ps
     - chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     - as scan_in
     - 400 ps
     - chain outputs

Data layout
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Bits
     - Content
   * - wt_n_plane[c*LANES*32 + l*32 + k]
     - plane bit of the code of K element 32c + k for column l (north tile c, lane l)
   * - wt_n_scale[(c*LANES + l)*8 +: 8]
     - scale of tile c, column l
   * - wt_n_zero[(c*LANES + l)*4 +: 4]
     - zero point of tile c, column l
   * - wt_s_plane, wt_s_scale, wt_s_zero
     - as north, for tile 8 + c, K elements 256 + 32c + k
   * - act_data[8i +: 8]
     - activation a[8b + i] in beat b of a vector
   * - res_data[32n +: 32]
     - result of column n, the 29-bit sum sign-extended to 32 bits
   * - scan_in[t*TILE_CHAINS + c], scan_out[t*TILE_CHAINS + c]
     - chain c of tile t
   * - scan_in[16*TILE_CHAINS +: TOP_CHAINS], scan_out[16*TILE_CHAINS +: TOP_CHAINS]
     - the top's own chains

Transfers
=========

A transfer happens at a rising edge of clk_core at which valid and ready are both 1. The block does not
require you to hold valid until ready rises, and valid may rise or fall in any cycle.

Weights
-------

A weight beat carries one plane of one pass for all eight tiles of its row. Each row has its own valid
and ready, and the block pairs the rows' beats in order, the n-th north beat with the n-th south beat. A
pass takes B beats on each row, the most significant plane first. The scale and zero fields are read only
from the first beat of a pass and are ignored on the other B - 1. A vector takes P passes, so you send
P x B beats on each row per vector, where B and P are the configuration in force in the core. A row's
beats wait for the other row, for a bank or for a credit. A row's ready is 0 in the cycle after an edge
when the row's beats accepted before that edge and not issued by it, plus 1 if the ready was 1 in the
cycle before, reach READY_LIMIT = 3.

Activations
-----------

A vector of activations is 64 beats, and beat b carries K elements 8b to 8b + 7. Vectors follow each other
with no delimiter, and the block counts beats modulo 64 from the core reset. The n-th activation vector
pairs with the n-th vector of P passes. act_ready is 1 inside a vector. At the first beat of a vector it is
1 only while a table bank is free, which happens when the vector two before has issued its last plane.

Results and credits
-------------------

The block delivers one result per pass, in the order of the passes, with res_valid high for one cycle.
res_data is 0 whenever res_valid is 0. There is no ready, so the receiver must take every result. The
receiver, normally the chip's accumulation buffer, returns one credit on res_credit for each entry that
it frees, at most one per cycle. The block issues the first plane of a pass only while its count of
results issued and not credited is below the credit limit. A credit that arrives while that count is 0
is dropped and sets STATUS.CREDIT_ERR. The receiver must be reset with rst_core_n, and returns no credit
for a result delivered before or during a core reset.

At B = 1 the block delivers one result per cycle when each vector has at least |p_min| passes, when the
activation and weight beats arrive at one per cycle, and when the credit limit is at least 17 + D, where D
is the receiver's credit delay defined in the Coaming-LUTMM specification, Credits. With fewer passes
per vector, a vector takes max(64, (P x B + 66) / 2) cycles on average with every source at full rate,
which gives 0.99 results per cycle at 65 passes.

APB4 registers
==============

The slave has no wait states. pready is 1 whenever the pclk domain is out of reset and 0 while it is in
reset. A read returns the register's value in its setup phase, and a write takes effect at the edge that
ends its access phase, unless it fails. Unused bits read 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 16 10 38

   * - Offset
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Meaning and side effects
   * - 0x00
     - ID
     - RO
     - 31:0
     - ID
     - 0x4C4D0001
     - block identifier
   * - 0x04
     - BITS
     - RW
     - 2:0
     - B
     - 1
     - weight bits, 1 to 4. A write whose merged value is outside 1 to 4 fails and changes nothing.
   * - 0x08
     - PASSES
     - RW
     - 15:0
     - P
     - 1
     - passes per vector, 1 to 65,535. A write whose merged value is 0 fails and changes nothing.
   * - 0x0C
     - CREDITS
     - RW
     - 7:0
     - LIMIT
     - 0
     - credit limit, 0 to 255. 0 stops the issue of passes, and a vector whose first plane is ready then
       sets STATUS.CREDIT_STALL.
   * - 0x10
     - CONTROL
     - WO
     - 0
     - LOAD
     - 0
     - write 1 to copy BITS, PASSES and CREDITS into the core (see below). Reads 0.
   * -
     -
     -
     - 1
     - CLEAR_ERR
     - 0
     - write 1 to clear STATUS.CREDIT_ERR and STATUS.CREDIT_STALL in the core. Reads 0.
   * - 0x14
     - STATUS
     - RO
     - 0
     - LOAD_PENDING
     - 0
     - 1 from a LOAD until its handshake has returned to idle in both domains
   * -
     -
     -
     - 1
     - CLEAR_PENDING
     - 0
     - 1 from a CLEAR_ERR until its handshake has returned to idle in both domains
   * -
     -
     -
     - 2
     - CREDIT_ERR
     - 0 on core reset
     - sticky, a credit arrived with no result outstanding
   * -
     -
     -
     - 3
     - IDLE
     - 0 in core reset
     - the sequencer is at a vector boundary with no result outstanding and nothing in flight
   * -
     -
     -
     - 4
     - CREDIT_STALL
     - 0 on core reset
     - sticky, the credits held the engine: in some clk_core cycle the first plane of a pass waited only
       for lack of credit (see below)
   * - 0x18
     - RESULTS
     - RO
     - 31:0
     - COUNT
     - 0 on core reset
     - results delivered since the core reset, wrapping at 2^32

BITS, PASSES and CREDITS are reset by presetn. The STATUS bits CREDIT_ERR, IDLE and CREDIT_STALL and the
RESULTS count live in the core, are reset by rst_core_n only, and reach the pclk domain through
synchronizers. A change of one of these bits in the core reaches STATUS at the second or third pclk
edge after it, and a read returns STATUS as it is in the read's setup phase. RESULTS counts a result two
clk_core cycles after its res_valid, which no read can see, and its Gray copy takes the count one
clk_core edge later. The count then reaches RESULTS at the second or third pclk edge after that edge,
and a read returns RESULTS as it is in the read's setup phase. RESULTS crosses in Gray code, so a read
during counting returns a recent count, but a read in the first pclk cycles after a core reset may return
a mixed value, because the reset changes several bits at once.

CREDIT_STALL tells software whether the accumulation buffer's credits ever throttled the engine. It is set
in each clk_core cycle in which the sequencer holds the first plane of a pass only for lack of credit:
both weight rows have a beat, the vector's activation bank is full, the core copies do not load a
configuration in that cycle, and the count of results issued and not credited has reached the credit
limit with no credit taken in that cycle. A credit taken in the cycle opens the issue, while a credit that
arrives with no result outstanding is dropped and opens nothing. A cycle that waits for a beat, for the
bank or for a load does not set the bit, and nor do the later planes of a pass, which never wait for a
credit. With a credit limit of 0 no pass issues, and the first cycle in which a vector's first plane is
ready sets the bit. A core reset gives that limit, so load a configuration and write CLEAR_ERR before you
send traffic after a core reset if the bit is to record the buffer's credits alone.

The bit stays 1 until a successful CLEAR_ERR reaches the core (the same clear as for CREDIT_ERR) or a core
reset. A stall in the cycle of the clear keeps it at 1, so it reads 0 after a clear only if no stall came
in that cycle or later. The core reset clears it with the rest of the core state, at the second clk_core
edge after rst_core_n falls. CREDIT_STALL has a two-flop synchronizer of its own into the pclk domain,
and a change reaches STATUS at the second or third pclk edge after it, as for CREDIT_ERR. A read in a
core reset shorter than that may therefore still return 1. An APB reset leaves the bit unchanged. The
synchronizer flops of CREDIT_ERR, IDLE and CREDIT_STALL have no reset, so after power-up STATUS bits 2 to
4 are known once both clocks have run for three pclk cycles with rst_core_n low.

Failing accesses
----------------

An access fails with pslverr = 1 in its access phase in these cases:

* the offset is not one of the seven above (misaligned offsets included), for a read or a write,
* a write to ID, STATUS or RESULTS,
* a write to BITS or PASSES whose merged value is not allowed,
* a write to CONTROL that sets LOAD while LOAD_PENDING is 1, or sets CLEAR_ERR while CLEAR_PENDING is 1,
  where the flags as they are in the write's setup phase decide (for an access held open through an APB
  reset, as they are in its last cycle with pready = 0).

A failing access changes nothing and reads 0, and a failing CONTROL write starts neither request. For a
write, bytes whose pstrb bit is 0 keep their old value, and the checks apply to the merged value. LOAD and
CLEAR_ERR are in byte 0, so a CONTROL write with pstrb[0] = 0 does nothing. pprot is ignored.

Loading a configuration
-----------------------

Writes to BITS, PASSES and CREDITS change only the APB registers. The core uses its own copies, which a
core reset sets to B = 1, P = 1 and a credit limit of 0. A successful write of LOAD copies the three
registers into holding flops and sets LOAD_PENDING. The core loads its copies from the holding flops at
the first cycle in which its sequencer is idle, which requires a vector boundary, every credit returned
and no pass in flight. Beats waiting in the weight FIFOs do not block the load. The new configuration
applies from the next vector's first pass. LOAD_PENDING falls when the handshake has returned to idle.
When the sequencer was already idle, it falls at pclk edge W + |load_time|, or up to W + 7 where the
synchronizers take their extra cycle, with W the edge that completes the LOAD write. A read returns the
flag as it is in its setup phase, so a STATUS read whose setup phase starts at W + 4 returns 1 and one
whose setup phase starts at W + 7 or later returns 0.
After a CLEAR_ERR write that completes at W, CLEAR_PENDING falls at the same edge and reads in the same
way, whether or not passes run, because the clear does not wait for the sequencer. You must wait for
LOAD_PENDING = 0 before you send any beat of a vector that needs the new values.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address, register or resource. Where it
says that the order is free, the block gives the same result in either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write to BITS, PASSES or CREDITS while passes run
     - The APB register changes at once. Traffic and the core copies are unchanged until a later LOAD.
   * - Write to BITS, PASSES or CREDITS while LOAD_PENDING is 1
     - The APB register changes. The pending load still carries the values of its LOAD write.
   * - LOAD while passes run, results are outstanding or passes are in flight
     - The write succeeds and LOAD_PENDING stays 1 until the sequencer is idle at a vector boundary. A load
       never happens in the middle of a vector. If the traffic never reaches a boundary with every credit
       returned, the load waits.
   * - LOAD while LOAD_PENDING is 1
     - The write fails with pslverr. The pending load and its values are unchanged.
   * - CLEAR_ERR while CLEAR_PENDING is 1
     - The write fails with pslverr. The pending clear is unchanged.
   * - LOAD and CLEAR_ERR in one write
     - Both start when neither is pending. If either is pending, the write fails and neither starts.
   * - Load and weight beats ready to issue at a vector boundary
     - The load takes the cycle and no plane issues in it. The beats issue from the next cycle under the new
       configuration. Beats that you sent before LOAD_PENDING fell may therefore run under either
       configuration, so do not send them early.
   * - Credit while the count equals the credit limit
     - A first plane waiting at the limit issues in the cycle in which the credit reaches the sequencer,
       at the third clk_core edge after the edge that samples res_credit, and the count is unchanged.
       With no first plane waiting the count falls. The planes of a pass already started never wait for
       a credit.
   * - Credit and the issue of a first plane in one cycle
     - Both count, and the count is unchanged.
   * - Credit with no result outstanding in the cycle of a first plane's issue
     - The credit is dropped and sets CREDIT_ERR; the issue alone counts, so the count becomes 1.
   * - Credit in a cycle in which the first plane waits with the count at the limit
     - The credit opens the issue in the same cycle, so the plane issues and that cycle does not set
       CREDIT_STALL. A cycle before it in which the plane waited has set the bit.
   * - Credit while no result is outstanding
     - The credit is dropped, the count stays 0 and CREDIT_ERR is set.
   * - Excess credit and the core's clear in one cycle
     - CREDIT_ERR stays 1 and CLEAR_PENDING still falls. Read STATUS again after CLEAR_PENDING is 0.
   * - Credit stall and the core's clear in one cycle
     - CREDIT_STALL stays 1 and CLEAR_PENDING still falls, as for CREDIT_ERR. Read STATUS again after
       CLEAR_PENDING is 0. If the stall has ended by then, a later CLEAR_ERR clears the bit.
   * - Credit with no result outstanding while the first plane waits at a limit of 0
     - The credit is dropped and sets CREDIT_ERR. It opens no issue, so the cycle also sets CREDIT_STALL.
   * - Credit stall while LOAD is pending
     - The load waits for the sequencer to be idle, which needs every credit returned, so a stall with
       results outstanding goes on setting CREDIT_STALL and the load waits with it. With a credit limit
       of 0 nothing is outstanding and the sequencer is idle at the vector boundary, so the load takes
       the first cycle in which it reaches the core. That cycle does not set CREDIT_STALL; cycles of the
       stall before it have set it, and the new limit applies from the next cycle.
   * - Bank switch, the last plane of vector v and the first plane of v + 1 in consecutive cycles
     - Both issue. Each pass uses the scale, zero point and activation sum of its own bank, taken at its
       first plane. The old bank is free from the edge of its last issue and takes the first beat of
       vector v + 2 two cycles later.
   * - Activation beat and plane issue in one cycle
     - Both proceed, on different banks, and the order is free. A beat never goes to the bank being read.
   * - First beat of a vector while no bank is free
     - act_ready is 0 until the bank of vector v - 2 becomes free. Beats inside a vector are not held.
   * - Weight beat on one row only
     - The beat waits. No plane issues until the other row has a beat, and the row's ready falls as given
       in Weights.
   * - Weight beats and activation beats of one vector, in any relative order
     - The order is free. The first plane of a vector issues once its bank is full and both rows have a
       beat.
   * - rst_core_n falls during weight or activation transfers
     - A transfer at the first clk_core edge after the fall is accepted and discarded. From that edge the
       readies are 0, res_valid and res_data are 0 from the next one, and every beat, pass and result in
       the core is dropped.
   * - rst_core_n falls while results are in flight
     - A result that the port register takes at the first edge after the fall is on res_valid for that
       one cycle, and no result follows it. Every result on res_valid before the second edge was
       delivered, and the reset receiver must not return its credit. RESULTS reads 0 after the reset,
       whatever results the reset's first cycles delivered.
   * - rst_core_n during an APB access
     - The access completes normally. CREDIT_ERR, CREDIT_STALL and IDLE read 0 and RESULTS returns to 0 as
       the synchronizers follow.
   * - presetn falls during an APB access
     - An access completing at the first pclk edge after the fall takes effect and is then undone by the
       reset, except that a LOAD written then may reach the core as for a pending LOAD below. An access
       still open waits with pready = 0 and completes at the first edge after the reset
       ends, on the reset registers.
   * - presetn during traffic
     - Traffic, results, credits and the core copies are untouched.
   * - presetn while the first plane waits for credit
     - CREDIT_STALL is core state and is untouched. The first read after the APB reset returns it as 1,
       since its synchronizer runs on pclk through the reset.
   * - rst_core_n while the first plane waits for credit
     - CREDIT_STALL is cleared at the second clk_core edge after the fall and reaches STATUS as 0 at the
       second or third pclk edge after that, during the reset if it lasts that long, or after it. After the reset the credit limit
       is 0, so the bit is set again once a vector's first plane is ready, until a LOAD gives a limit above
       0.
   * - presetn while LOAD is pending
     - The request is withdrawn. The core copies hold either the values before the LOAD or the values of
       the LOAD, never a mix or a reset value. LOAD_PENDING reads 0 after the reset, and you can write LOAD
       again to be sure of the values.
   * - rst_core_n while LOAD is pending
     - The copies are set to 1, 1 and 0. If the request is still raised when the core leaves reset, the load
       completes after the reset with the LOAD's values. If the core had already loaded and the request had
       fallen, the copies stay at 1, 1 and 0. LOAD_PENDING falls in both cases.
   * - rst_core_n and presetn together, in any order
     - Each domain resets as if alone, and the order of release is free. The copies end at 1, 1 and 0, or
       at a LOAD's values whose request was still raised when the core left reset. They are 1, 1 and 0 for
       certain when rst_core_n stays low until 4 pclk cycles after presetn falls.

Resets at the ports
===================

Each reset is asserted asynchronously and released synchronously inside the block. Its minimum length is
given with its clock running.

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - Reset
     - Minimum length
     - Ports while asserted
     - First transfer after release
   * - rst_core_n
     - 4 clk_core cycles
     - wt_n_ready, wt_s_ready and act_ready are 0 from the first clk_core edge after the fall, res_valid
       and res_data from the second
     - the readies rise at clk_core edge |core_release| after the rise, and a transfer can complete at
       the next edge
   * - presetn
     - 4 pclk cycles, with clk_core running
     - pready is 0 from the first pclk edge after the fall, and prdata and pslverr are 0, except in an
       access held open through the reset, where they have no meaning until pready is 1
     - pready rises at pclk edge |apb_release| after the rise, and an access can complete at the next
       edge

Tile ports
==========

Module lutmm_tile is identical in all sixteen places and has no parameter override. The north row is
placed R0, with its weight edge north and its spine edge south, and the south row MX. Budgets are the
tile's own, in the func mode, counted from the mean clock arrival at the tile's registers. In the shift
mode the tile's ports have about 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 14 18 34

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Notes
   * - clk_core
     - in
     - 1
     - spine, middle
     - clock
     -
   * - core_reset
     - in
     - 1
     - spine
     - |tb_command|
     - synchronous, active high, from the top's command bus copy, landed in a tile register
   * - scan_en
     - in
     - 1
     - spine
     - |tb_scan_en|
     -
   * - scan_in, scan_out
     - in, out
     - TILE_CHAINS
     - weight edge
     - |tb_scan|
     - the RTL ties scan_out to 0 and the flow stitches the chains
   * - wt_valid
     - in
     - 1
     - weight edge
     - |tb_weight|
     - the row's valid
   * - wt_ready
     - in
     - 1
     - spine
     - |tb_ready|
     - the row's ready as driven on the top port
   * - wt_plane
     - in
     - LANES x 32 = 192
     - weight edge
     - |tb_weight|
     - lane l is [l*32 +: 32], bit k is local element k
   * - wt_scale
     - in
     - LANES x 8 = 48
     - weight edge
     - |tb_weight|
     - lane l is [l*8 +: 8]
   * - wt_zero
     - in
     - LANES x 4 = 24
     - weight edge
     - |tb_weight|
     - lane l is [l*4 +: 4]
   * - cmd_issue
     - in
     - 1
     - spine
     - |tb_command|
     - a plane is issued
   * - cmd_bank
     - in
     - 1
     - spine
     - |tb_command|
     - bank that the plane reads
   * - cmd_first, cmd_last
     - in
     - 1 each
     - spine
     - |tb_command|
     - first and last plane of the pass
   * - cmd_act_write
     - in
     - 1
     - spine
     - |tb_command|
     - an activation beat for this tile
   * - cmd_act_bank
     - in
     - 1
     - spine
     - |tb_command|
     - bank being filled
   * - cmd_act_slot
     - in
     - 2
     - spine
     - |tb_command|
     - beat within the tile's four, filling groups 2 x slot and 2 x slot + 1
   * - cmd_act_data
     - in
     - 64
     - spine
     - |tb_command|
     - byte i is local element 8 x slot + i
   * - part_valid
     - out
     - 1
     - spine
     - |tb_part|
     - tile output register
   * - part_data
     - out
     - LANES x 25 = 150
     - spine
     - |tb_part|
     - lane l is [l*25 +: 25], 0 whenever part_valid is 0

Tile timing
-----------

The tile lands every command bus input and core_reset at each edge. For an input landed at edge L:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - L
     - The beat on wt_plane, wt_scale and wt_zero is landed, and accepted if wt_valid and wt_ready are both
       1. An accepted beat is written into the FIFO at L + 1.
   * - L + 1
     - A landed activation beat writes its two groups of bank cmd_act_bank and that bank's activation sum.
       Slot 0 starts the sum and slots 1 to 3 add to it. A landed issue pops the FIFO into the head
       register. The tile's logic is reset at this edge if core_reset was landed as 1.
   * - L + 2
     - A landed issue reads bank cmd_bank. On a first plane each lane also takes the scale and zero point
       of the head beat and the bank's activation sum.
   * - L + 6
     - On the last plane of a pass, part_valid is 1 with the partials of the pass.

The tile relies on the top for these rules, and has assertions for the first two:

* the FIFO never receives a beat while it holds WT_FIFO_DEPTH = 5, and an issue never pops it while empty,
* an activation beat and an issue never land on the same bank in one cycle,
* the first issue of a bank lands after the last activation beat of that bank, which the top ensures with
  one cycle to spare,
* every pass starts with cmd_first and ends with cmd_last, both on one issue when B = 1,
* core_reset is held long enough for the spine to discard the tile's last output, which the top's
  minimum reset length ensures.

part_valid and part_data are 0 from the second edge after core_reset is first 1 at the tile's input, and
the tile ignores cmd_issue, cmd_act_write and accepted weight beats while its landed reset is 1.
