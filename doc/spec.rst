===========================
Coaming-LUTMM specification
===========================

Coaming-LUTMM is the lookup-table GEMM engine of the LLM inference accelerator. It multiplies an INT8
activation vector of 512 elements by columns of low-bit weights and returns one exact INT32 dot product
per column. Weights are unsigned codes of B bits (B is 1 to 4), sent as bit planes with the most
significant plane first. Every output column has an unsigned 8-bit scale and a 4-bit zero point for each
group of 32 weights along K. Sixteen tiles each own a 32-element slice of K, which is also the group that
shares one scale and one zero point, so each tile applies exactly one scale and one zero point per column
and pass. With B-bit weights the block finishes one pass, 512 K elements for LANES columns, every B
cycles. LANES is 6, so at B = 1 the block takes 3,072 weight plane bits and performs 3,072
multiply-accumulates each cycle.

The block is a hard macro in ASAP7, closed at 1.2 GHz. The chip carries eight of them, one per HBM3E
stack. The clock is one eighth of the 9.6 Gb/s pin rate, so the 3,072 plane bits taken each cycle are
three eighths of the stack's data. The ports and registers are specified in the Coaming-LUTMM interface
specification, and the chip-level requirements in the Coaming-LUTMM integration notes.

.. figures begin

.. |p_min| replace:: 66
.. |credit_trip| replace:: 17 cycles plus the accumulation buffer's delay D
.. |core_release| replace:: 5
.. |apb_release| replace:: 3
.. |load_time| replace:: 5
.. |tile_cells| replace:: 31,553
.. |tile_flops| replace:: 5,492
.. |top_cells| replace:: 17,990
.. |top_flops| replace:: 3,381
.. |block_cells| replace:: 573,642 (16 x 33,869 + 31,738, top-route-10)
.. |tile_placed| replace:: 33,869
.. |tile_area| replace:: 5,110.1 µm²
.. |tile_utilization| replace:: 54.1%
.. |tile_outline| replace:: 76.896 x 129.600 µm
.. |tile_clock| replace:: 247 ps insertion delay at SS, 30 ps skew and 21 ps clock slew
.. |tile_ir| replace:: 0.31%
.. |tile_power| replace:: 21.13 mW at TT
.. |block_outline| replace:: 645.732 x 319.140 µm
.. |tb_weight| replace:: 380 ps (estimate)
.. |tb_command| replace:: 400 ps (estimate)
.. |tb_ready| replace:: 500 ps (estimate)
.. |tb_scan_en| replace:: 700 ps (estimate)
.. |tb_scan| replace:: 450 ps (estimate)
.. |tb_part| replace:: 500 ps (estimate)
.. |run_workload| replace:: top bench ``workload``
.. |run_switch| replace:: top bench ``switch``
.. |run_below| replace:: top bench ``rate``
.. |run_credits| replace:: top bench ``credits``
.. |run_config| replace:: top bench ``config``
.. |run_registers| replace:: top bench ``registers``
.. |run_core_reset| replace:: top bench ``core_reset``
.. |run_apb_reset| replace:: top bench ``apb_reset``
.. |run_resets| replace:: top bench ``resets``
.. |run_gaps| replace:: top bench ``gaps``

.. figures end

Arithmetic
==========

For tile t (0 to 15), column n (0 to LANES - 1) and one pass, the block computes

.. code-block:: text

   bracket[t][n] = sum over k in slice t of a[k] * w[k][n]  -  zero[t][n] * sum over k in slice t of a[k]
   partial[t][n] = scale[t][n] * bracket[t][n]
   result[n]     = sum over t of partial[t][n]

a[k] is a signed INT8 activation, w[k][n] an unsigned B-bit code, zero[t][n] an unsigned 4-bit zero point
(0 to 15) and scale[t][n] an unsigned 8-bit scale. Slice t holds K elements 32t to 32t + 31. The zero
point may exceed 2^B - 1, and the formula still holds. Results are exact and bit-exact against the
reference model.

Lookup form
-----------

The tile replaces the multiplications with table lookups. Group j (0 to 7) of a tile holds the local K
elements 4j to 4j + 3. Its table T_j has 16 entries, and entry i is the sum of the activations of the
group whose bit is set in i, with bit 0 selecting element 4j. Entry 0 is always 0 and is not stored. For
plane p, plane bits 4j + 3 to 4j of a lane's 32 plane bits form the index of group j. A lane adds its
eight lookups into a plane sum and accumulates over the planes, most significant first:

.. code-block:: text

   plane_sum = sum over j of T_j[index_j]
   acc       = plane_sum                  on the first plane
   acc       = 2 * acc + plane_sum        on every later plane
   asum      = sum of the 32 activations of the slice
   zterm     = zero * asum
   bracket   = acc - zterm
   partial   = bracket * scale

Widths
------

Every width below holds its worst case exactly, so no stage saturates or rounds.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Value
     - Worst case
     - Signed bits
     - Register
   * - Table entry
     - 4 x (-128) = -512
     - 10
     - table bank
   * - Plane sum
     - 32 x (-128) = -4,096
     - 13
     - lane, plane sum stage
   * - Activation sum asum
     - 32 x (-128) = -4,096
     - 13
     - builder, one per bank
   * - Accumulator
     - 32 x (-128) x 15 = -61,440
     - 17
     - lane
   * - Zero term
     - 15 x (-4,096) = -61,440
     - 17
     - lane
   * - Bracket
     - 32 x 128 x 15 = 61,440, since \|w - zero\| <= 15
     - 17
     - lane
   * - Partial
     - 61,440 x 255 = 15,667,200 < 2^24
     - 25
     - tile output register
   * - Sum of a column (2 tiles)
     - 31,334,400 < 2^25
     - 26
     - spine stage 1
   * - Sum of a column pair (4 tiles)
     - 62,668,800 < 2^26
     - 27
     - spine stage 2
   * - Sum of four columns (8 tiles)
     - 125,337,600 < 2^27
     - 28
     - spine stage 3
   * - Total (16 tiles)
     - 250,675,200 < 2^28
     - 29
     - spine stage 4, sign-extended to 32 at the port

The bracket is formed as a 17-bit difference of two 17-bit values. The difference can wrap in 17 bits
only for operand pairs whose true bracket would exceed 61,440, which the codes cannot produce, so the
wrapped two's complement result is the true bracket.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 14 14

   * - Unit
     - Level
     - Job
     - Cells, plan's estimate (LANES = 8)
     - Cells, synthesized (LANES = 6)
   * - lane, LANES per tile
     - tile
     - eight lookups from the active bank, plane sum, shift-accumulate, zero-point subtraction, scale
     - 2,300 each
     -
   * - table
     - tile
     - two banks of 8 groups x 15 stored entries x 10 bits in clock-gated flops, one gate per bank and group
     - 4,000
     -
   * - table builder
     - tile
     - two groups' subset sums per activation beat, and the tile's activation sum per bank
     - 1,500
     -
   * - weight input
     - tile
     - landing registers and a FIFO of WT_FIFO_DEPTH = 5 whole beats (plane bits, scales, zero points)
     - 3,000
     -
   * - tile control
     - tile
     - command landing, valid and plane flags, scan ports
     - 500
     -
   * - tile, total
     - tile
     - the five units above
     - 27,000
     - |tile_cells|, of which |tile_flops| flops
   * - activation distributor
     - top
     - lands the 64-bit stream and sends each beat to its tile on the command bus
     - 1,500
     -
   * - reduction spine
     - top
     - adds the sixteen partials per column in five register stages, lands and pipes the credits
     - 12,000
     -
   * - sequencer
     - top
     - bank states, plane issue, row occupancy and ready, credit count
     - 1,500
     -
   * - APB registers and crossings
     - top
     - configuration, status and counters in the pclk domain, synchronizers and handshakes
     - 2,000
     -
   * - top's own logic, total
     - top
     - the four units above
     - 18,000
     - |top_cells|, of which |top_flops| flops, before port buffers

Synthesis figures are given for the two totals only. The routed tile has |tile_placed| placed cells and
the routed top 31,738 of its own, so the block holds |block_cells| placed cells, counted in the final
netlists by checks/slvt_share.py.

The plan estimated about 450,000, as 16 tiles of 27,000 cells and 18,000 cells of the top. Two estimates
were low. A lane costs about 4,100 cells after synthesis for speed, against the 2,300 first estimated, so
six lanes alone cost about 10,800 cells more than planned. The top's own cells grow from 17,974 standard
cells at synthesis (|top_cells| counts the sixteen tile instances too) to 31,738 placed, because the flow
adds 4,986 port buffers, 501 clock tree cells, 4,666 hold delay cells (4,620 of them on input paths,
whose minimum external delay is 0) and 3,817 buffers and tie cells of placement and timing repair, and
removes 206 of synthesis's buffers and tie cells (runs/cell_growth.py on top-route-10). The tile grows from
|tile_cells| to |tile_placed| in the same way. No cell was added to reach a size, and none was removed to
approach one.

LANES is a package parameter, allowed from 6 to 10. It was planned at 8 for a block of about 450,000
placed cells, but at LANES = 8 the tile synthesized to 41,094 cells and the block would be about 673,000.
LANES is therefore 6, the smallest allowed value and the one nearest the planned size. The weight ports,
the result port and the throughput scale with it. No SRAM macro is used. Clock gates and synchronizers
stand behind the wrappers lutmm_clock_gate (ICGx1_ASAP7_75t_R with SE tied to scan_en), lutmm_sync (two
flops, no reset) and lutmm_reset_sync.

Pipeline
========

The datapath never stalls globally. A missing weight beat, a bank that is not full or a missing credit
becomes a bubble, marked by a valid bit that travels with the data. State that spans planes (a lane's
accumulator and the pass's scale, zero point and zero term) updates only on a valid plane, through a
local enable taken from that valid bit. No enable is broadcast to the tiles' flops, because it would have
to reach the farthest tile, almost a full diagonal from the clock pin, in one cycle.

Command bus
-----------

The sequencer's issue register and the distributor's command register form the command bus register at
the west end of the spine. One register copy of the whole bus, core reset included, sits under each pair
of tile columns, and each tile lands the bus in its own landing register. Every tile therefore sees the
command bus exactly two cycles after the command register.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Field
     - Signal
     - Bits
     - Meaning
   * - issue
     - cmd_issue
     - 1
     - a plane is issued to every tile
   * -
     - cmd_bank
     - 1
     - bank that the plane reads
   * -
     - cmd_first
     - 1
     - first (most significant) plane of the pass
   * -
     - cmd_last
     - 1
     - last plane of the pass
   * - activation
     - cmd_act_write
     - 16 at the top, 1 per tile
     - one-hot tile select of an activation beat
   * -
     - cmd_act_bank
     - 1
     - bank being filled
   * -
     - cmd_act_slot
     - 2
     - beat within the tile's four, which fills groups 2 x slot and 2 x slot + 1
   * -
     - cmd_act_data
     - 64
     - eight activations, byte i is local element 8 x slot + i
   * - reset
     - core_reset
     - 1
     - the core's synchronized reset, carried with the bus

The issue field and the activation field are both present in every cycle. An activation beat writes only
a bank that is free or filling and an issue reads only the full active bank, so the two never meet on one
bank. Each pair copy carries the four issue bits, four select bits, the bank, slot and data of the
activation field, and the reset, 76 bits in all.

Stages
------

Edge numbers are clk_core rising edges. w is the edge at which a weight beat is accepted on the later of
the two rows, i the edge of the issue register, L the edge of the tile landing register and T the edge of
the tile output register.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Register
     - Place
   * - w
     - weight landing register and accept flag
     - tile, weight edge
   * - w + 1
     - beat written into the tile FIFO, counted in the sequencer's row count
     - tile, sequencer
   * - w + 2 = i
     - issue register (command bus register)
     - spine, west end
   * - i + 1
     - command bus copy
     - spine, under each column pair
   * - i + 2 = L
     - tile landing register
     - tile, spine edge
   * - L + 1
     - head register, loaded from the FIFO on a landed issue (the FIFO pops)
     - tile
   * - L + 2
     - lookup registers, eight entries of bank cmd_bank per lane, and on a first plane the scale, zero
       point and asum of that bank
     - tile
   * - L + 3
     - plane sum and zero term
     - tile
   * - L + 4
     - accumulator, and on a valid first plane the pass's scale and zero term
     - tile
   * - L + 5
     - bracket, on a valid last plane
     - tile
   * - L + 6 = T
     - tile output register, part_valid and part_data
     - tile, spine edge
   * - T + 1
     - sum of the north and south tile of each column (S1)
     - spine, under each column
   * - T + 2
     - sum of the two columns of each column pair (S2)
     - spine, under each column pair
   * - T + 3
     - two sums of four columns (S3)
     - spine
   * - T + 4
     - total of sixteen tiles (S4)
     - spine, near the east edge
   * - T + 5
     - result port register, res_valid and res_data
     - spine, east edge

An activation beat accepted at edge a is in the distributor's landing register at a, in the command
register at a + 1, lands in its tile at a + 3 and is written into its table bank, with the bank's
activation sum, at a + 4. The builder's write depth is therefore 1 cycle after landing, and the lookup's
read depth is 2 cycles after landing.

Latency
-------

With nothing else stalling, a pass whose last weight beat is accepted at edge w is on res_valid at
w + 15. This splits into the input part of 4 cycles (w to L), the tile part of 6 (L to T) and the spine
part of 5 (T to the port register). The bench prints the largest such figure over the workload as
``FIGURE result_latency_cycles``, and it measures 15 in the sustained 1-bit run.

A result must reach res_data within five cycles of leaving its tile, counting the port register. The
spine uses all five. A first design used four, adding the four partials of a column pair in one stage
behind the tiles' output registers; after the top's clock tree that stage missed setup by 152 ps,
because the tile's output arc leaves about 190 ps of the cycle after its output flop's clock and the
four-input add needs about 530 ps at SS. Adding each column's north and south partials first leaves
two-input adds in every stage. An assertion in the spine checks the bound on
every result, another checks that the sixteen tiles' valids are always equal, and a third that every
res_valid has a tile result behind it.

Flow control
============

Weight rows
-----------

Each row has one valid and one ready. The ready comes from a register, gated only by the registered core
reset. A beat accepted at edge w is counted by the sequencer from w + 1. The count of beats accepted and
not issued is kept at most READY_LIMIT = 3 on each row. A beat issued at i is popped from the tile FIFO
at i + 3, so at most three issued beats wait for their pop. The two bounds are never reached together.
An exhaustive search of one row's ready, issue and pop timing under this rule finds at most five beats
in the FIFO, so WT_FIFO_DEPTH is 5. A row's ready is 0 in the cycle after an edge when the row's beats
accepted before that edge and not issued by it, plus 1 if the ready was 1 in the cycle before, reach
READY_LIMIT = 3. The ready therefore stays at 1 when both rows and the issue run at full rate. A tile
assertion fires on a write into a full FIFO or a pop of an empty one.

Issue
-----

The sequencer issues a plane at cycle i when all of the following hold:

* both rows hold a beat that is accepted and not issued,
* the active bank is full,
* for a first plane, the count of outstanding results is below the credit limit,
* no configuration load happens in that cycle.

The issue carries the plane's bank and its first-plane and last-plane flags, so the tiles never count B.
A plane counter runs from 0 to B - 1 and a pass counter from 0 to P - 1, where P is the number of passes
per vector. A pass that has started issues its remaining planes without waiting for credits, because the
credit is taken at its first plane.

Banks
-----

Each tile has two table banks, and vector v uses bank v mod 2. The sequencer keeps one state for each
bank.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Entered
   * - FREE
     - after reset, and at the edge of the last issue of the last pass that reads the bank
   * - FILLING
     - when the first of the vector's 64 activation beats enters the command register
   * - FULL
     - at the edge at which the 64th beat enters the command register

The first issue of a bank is therefore at least one cycle after its last beat is on the bus. A beat that
lands at L' writes its entries at edge L' + 1, and an issue that lands at L'' samples the table at L'' +
2, which sees the write only if L'' + 2 > L' + 1. The data therefore needs the first issue to trail the
last beat by at least the write depth minus the read depth plus one, 1 - 2 + 1 = 0 cycles, and the rule
that a beat and an issue never land on one bank in one cycle asks for one. The design uses one cycle, so
the first pass of a vector never reads an entry before it is written, with one cycle of margin
(Coaming-LUTMM design review, DR-3). A tile assertion checks that the write depth does not exceed the
read depth, and another that an activation beat and an issue never land on the same bank in the same
cycle.

A bank becomes free at the edge i of its last issue, which reads it at i + 4. A refill beat may be on the
bus from i + 1 and writes the bank at i + 4 at the earliest, the same edge as the last read, which takes
the old entries. The distributor raises act_ready for the new vector at i + 1, so its first refill beat
is accepted at i + 2 and reaches the bus at i + 3, two cycles later than the bank allows. The active bank
pointer toggles at the edge of the last issue, and the lane has already taken the pass's scale, zero
point and activation sum at the first plane's table read with that plane's own bank bit, so no later
stage reads a bank (Coaming-LUTMM design review, DR-1).

Minimum passes per vector
-------------------------

The issue runs at one plane per cycle only if the next vector's bank is full when the current vector
ends. Let vector v - 1 issue its last plane at edge i. Its bank becomes free at i, the first beat of
vector v + 1 reaches the bus at i + 3, the 64th at i + 66, and the first issue of v + 1 is possible at
i + 67. Vector v issues from i + 1, so it must take at least 66 cycles. Full rate therefore needs
P x B >= |p_min| with activation beats arriving at one per cycle, and at B = 1 the minimum number of
passes per vector is |p_min|. Below it a vector takes max(64, (P x B + 66) / 2) cycles on average with
every source at full rate. The top bench measures one result per cycle at 66 passes and 0.99 at 65.

Credits
-------

The external accumulation buffer returns one credit on res_credit for each freed entry, at most one per
cycle. res_credit lands in a register at the east edge and is piped west through two more registers to
the sequencer. The sequencer counts outstanding results, which is passes issued (counted at the first
plane) minus credits received. A first plane issues only while the count is below the credit limit
CREDITS. A credit that arrives while the count is 0 is dropped and sets the sticky CREDIT_ERR, also in
the cycle of a first-plane issue, whose result cannot have been returned yet: the issue alone counts and
the count becomes 1. Otherwise a credit and a first-plane issue in the same cycle both count.

The sticky status bit CREDIT_STALL (STATUS bit 4) records that the credits held the engine. It is set in
each clk_core cycle in which the sequencer holds the first plane of a pass only for lack of credit: both
rows have a beat, the bank being read is full, no load takes the cycle, and the count has reached the
limit with no credit taken in the cycle (a credit taken in the cycle opens the issue). A cycle that waits
for a beat, for the bank or for a load does not set it, and the later planes of a pass never wait for a
credit. With a limit of 0 no pass issues, and the first cycle in which a vector's first plane is ready
sets the bit. The core's clear (a successful CLEAR_ERR, as for CREDIT_ERR) and the core reset clear it. A
stall in the cycle of the clear still sets it, as an excess credit does for CREDIT_ERR. It reads 0 in core
reset once the synchronizer has followed. The bit was added after the RTL freeze by a
change request and is built in metal alone from spare cells (Late changes).

Let D be the number of cycles from the edge at which the buffer first samples res_valid of a result to
the edge at which it presents that result's credit, 0 for a buffer that raises res_credit in the same
cycle as res_valid. At B = 1, a pass issued at edge i reaches the port register at i + 13, its credit is
landed at i + 14 + D and reaches the sequencer at i + 16 + D. A credit present at the sequencer already
opens an issue in the same cycle, so the next first plane that it allows issues at i + 17 + D. The
credit round trip is |credit_trip|, as the top bench measures at B = 1. At B bits the credit is taken
at the pass's first plane and the result reaches the port 13 cycles after its last plane, B - 1 cycles
later, so the round trip is 16 + B + D cycles. A first plane issues every B cycles at full rate, which
therefore needs CREDITS >= 1 + (16 + D) / B, rounded up (17 + D at B = 1). The limit field holds 255,
which covers any D up to 238.

Configuration
=============

B, P and CREDITS are APB registers in the pclk domain. The core uses its own copies, which reset to
B = 1, P = 1 and CREDITS = 0 on a core reset, so after a core reset nothing issues until a configuration
is loaded. A write of LOAD copies the three registers into holding flops and raises a four-phase request
to the core.

The core loads its copies only when the sequencer is idle, which means all of the following:

* the plane and pass counters are both 0, so the load is at a vector boundary,
* no result is outstanding, so every credit has returned,
* nothing is in flight, so no issue has happened in the last 14 cycles and the last result has left the
  port register.

Weight beats in the tile FIFOs and activation beats in the banks do not count, so they never block a
load. No plane issues in the cycle of a load. A loaded configuration applies from the next vector's first
pass, and a vector always runs with one configuration. The status bit LOAD_PENDING is 1 from the write of
LOAD until the handshake has returned to idle in both domains.

Let W be the pclk edge that completes the LOAD write. When the sequencer is already idle, the request
rises at W, the acknowledge is seen in the pclk domain at W + 2, the request falls at W + 3 and the
acknowledge is seen low at W + 5, so LOAD_PENDING falls at pclk edge W + |load_time|. The core raises or
drops its acknowledge at most three clk_core cycles after a change of the request reaches it, its
synchronizer's extra cycle included. With that extra cycle, the clk_core clock tree's latency and
crossing paths near the constraints' 833 ps, an acknowledge change can reach the pclk synchronizer after
the first pclk edge that would otherwise take it, so each of the two changes can come one edge later and
the fall comes at W + 7 at the latest. A read returns the flag as it is in its setup phase, so a read
whose setup phase starts at W + 4 returns 1 and one whose setup phase starts at W + 7 or later returns 0.

The crossing follows these rules:

* The holding flops are in the pclk domain and have no reset. They change only while both the request
  and the synchronized acknowledge are low, so the core never samples them while they change, and an APB
  reset cannot put reset values into them.
* The request and the acknowledge each pass a two-flop synchronizer, and the holding flops are read by
  the core only on the synchronized request.
* presetn withdraws the request. The core copies then hold either the values before the LOAD or the
  values of the LOAD, never a mix and never a reset value.
* A core reset clears the acknowledge and sets the copies to 1, 1 and 0. A load whose request is still
  raised when the core leaves reset completes after it, with the LOAD's values.

CLEAR_ERR uses a second four-phase request of the same form, and the core clears CREDIT_ERR when it sees
the request, and clears CREDIT_STALL with it. The core acknowledges the clear without waiting for the
sequencer, so CLEAR_PENDING falls at pclk edge W + |load_time| (W + 7 at the latest), with W the edge
that completes the CLEAR_ERR write, whether the sequencer is busy or idle, and a read returns it as it
does LOAD_PENDING.
CREDIT_ERR and IDLE pass two-flop synchronizers into the pclk domain, and CREDIT_STALL passes a two-flop
synchronizer of its own. RESULTS counts the res_valid cycles in the core in binary, is converted to Gray
code in a register, synchronized bit by bit and converted back. Two registers carry each result event
from the east end of the spine to the counter at the west end, so RESULTS counts a result two cycles
after its res_valid, which no APB read can see.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 833.33 ps (1.2 GHz)
     - tiles, spine, sequencer, distributor, core side of the crossings
   * - pclk
     - 5 ns (200 MHz), asynchronous to clk_core
     - APB registers, holding flops, APB side of the crossings

Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF, with 25 ps setup and 8 ps hold
uncertainty. The modes are func and shift. In func scan_en is held at 0. In shift both clocks run at
100 MHz and scan_en is 1 while the chains shift, so every clock gate is open through its SE pin. scan_en
is timed in shift alone, to every scan-enable and SE pin, against its budget of 3.0 ns at the top and
3.5 ns at the tile.

Reset synchronizers
-------------------

Each reset input is asynchronous and active low. In its own domain it passes lutmm_reset_sync, two of the
kit's asynchronous-reset flops followed by one ordinary flop. The output of that last flop (the core's
core_reset, the APB side's apb_reset) is the registered reset. It rises at the first clock edge after the
input falls and falls at the third edge after the input rises. An input that falls within the ordinary
flop's setup time before an edge is taken at that edge or at the next one, and that one flop's decision
holds for its whole domain, so every edge given below then comes one edge later. The registered reset is
the only reset used by the logic, and it gates the readies at the west end and pready. Because it is a
flop output, these outputs change only just after a clock edge, never in the middle of a cycle, so
neighbours that are still running see a clean synchronous change. ASAP7's scan flops have no
asynchronous reset, so every flop but the synchronizers' uses a synchronous reset or none.

The result port register at the east end clears on core_reset through its D pins, like the rest of the
logic, so all of its flops take the reset at the same edge, the one after core_reset rises, and it drives
res_valid and res_data with no gate.

The handshake outputs wt_n_ready, wt_s_ready and act_ready are 0 from the first clk_core edge after
rst_core_n falls, res_valid and res_data from the second, and pready is 0 from the first pclk edge after
presetn falls. A transfer that
completes at that first edge, where ready was still 1 in the cycle before, is accepted and discarded by
the reset.

Core reset alone
----------------

rst_core_n clears all core state, the tiles included. The tiles get the reset through the command bus
copy and their landing register, two cycles after the top's logic. It clears the bank states, the plane
and pass counters, the row counts, the FIFOs, the outstanding count, CREDIT_ERR, CREDIT_STALL, the RESULTS count, the
load and clear acknowledges, and the core copies (B = 1, P = 1, CREDITS = 0). The APB registers and the
holding flops are untouched. The readies rise at clk_core edge |core_release| after rst_core_n rises,
when the tiles have left reset, and the first transfer can complete one edge later.

The minimum length of rst_core_n is 4 clk_core cycles with clk_core running. The spine must still be in
reset when the last tile output register that was loaded before the tiles' reset reaches it, two cycles
after the top's reset, and four cycles cover this with margin for the synchronizer.

APB reset alone
---------------

presetn sets the APB registers to their reset values, drives pready to 0 and withdraws the load and clear
requests. Core state, traffic, the core copies and the holding flops are untouched. The minimum length of
presetn is 4 pclk cycles, with clk_core running, in reset or not. That length covers the return of the
handshake to idle. The request falls at the second pclk edge, the core sees it within three clk_core
cycles and drops its acknowledge, and the acknowledge is low in the pclk domain two to three pclk edges
later, before apb_reset is released. After the reset, LOAD_PENDING and CLEAR_PENDING therefore read 0 and
a new LOAD is accepted. pready rises at pclk edge |apb_release| after presetn rises.

Both resets
-----------

The two resets may be asserted and released in any order and at any time relative to each other. Each
domain follows its own rules above. The core copies end at 1, 1 and 0, or at the values of a LOAD whose
request was still seen when the core left reset. They hold 1, 1 and 0 for certain when rst_core_n stays
asserted until 4 pclk cycles after presetn falls.

Scan
----

Scan chains hold at most 500 flops each and never mix clocks. The tile has TILE_CHAINS = 13 chains and
the top's own logic TOP_CHAINS = 8, both set from the synthesized flop counts, for SCAN_CHAINS =
16 x 13 + 8 = 216 chain ports. The tile's |tile_flops| flops give about 420 per chain, which leaves
room for flops that repair may clone. The top's |top_flops| flops fill its eight chains, and the
pclk-domain flops form chains of their own. No chain ends on a
synchronizer's first stage.

Clock plan
==========

The clock pin sits at the southwest corner, beside the clock generator. The top's tree rises from the pin
to the spine on M7, which is vertical and free over the tiles, and runs east along the spine on M6, the
top horizontal signal layer, with equal delay to the sixteen tile clock pins. Each tile's clock pin sits
at the middle of its spine edge. The top's own registers are clocked to match the tiles' flops, not the
tile pins, so the whole hierarchy meets one skew figure.

The flow builds the trunk itself (flow/lutmm/clock.tcl) from LVT BUFx24 buffers: one at the pin, one
at the spine's west end, one halfway to the spine's middle, one at the middle, one at the middle of each
half and one tap under each column, so that no wire between two buffers is longer than about 160 µm.
Each tap drives the column's two tile pins and a root buffer for the top's registers nearest to it. The
tree builder builds the registers' trees below the roots, and a chain of LVT buffers ahead of each root
delays its tree by the tile's mean internal latency. A register beside a weight port on the die edge
gets a root of its own on the spine below it. Clock wires run on M6 and M7, and the trunk's nets have
double spacing at the default width.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Insertion delay, pin to any register, SS
     - at most 595 ps
   * - Skew across all registers of the hierarchy
     - at most 100 ps
   * - Longest route, pin to the northeast tile's clock pin, on the placed floorplan
     - about 790 µm (163 µm rise on M7, 624 µm east on M6)
   * - Budget of the top's tree to the farthest tile pin
     - about 300 ps
   * - Budget of the tile's tree
     - about 250 ps
   * - Margin
     - about 45 ps
   * - Tile's tree, measured on the routed tile
     - |tile_clock|

The trunk runs on M6 at double spacing. It is not widened, because sign-off's extraction rules hold one
resistance per layer whatever the width, so a wider wire only adds capacitance, and the kit's deck
forbids a width that is an even multiple of the minimum on M6 and M7. Without the width, the trunk's 14
BUFx24 buffers are SLVT: with LVT buffers the tile pins were clocked at 361 to 386 ps at SS, about 80 ps
over the budget below. The ECO stage swaps them on the routed layout, since the flavours share one
footprint. LVT is named first in synthesis, so flops and the other clock buffers are LVT. On plain M4 with RVT buffers the top's
tree took about 490 ps (Coaming-LUTMM design review, DR-8), which with a tile tree of 200 to 250 ps is
over the limit. The tile's tree is kept compact and stays within its 250 ps. Insertion and skew are
measured flat over the hierarchy by the project's own script, because the sign-off timing of the top
counts only the top's own registers. pclk has a small tree of its own at the west end.

Floorplan
=========

Sixteen tiles sit in two rows of eight, facing the east-west spine between them. The north row is placed
R0 and the south row MX, so one tile abstract serves both. Every tile has its weight and scan pins on the
block edge and its command, activation, result and clock pins on the spine edge. Tile c of the north row
is tile c (K elements 32c to 32c + 31), and tile c of the south row is tile 8 + c.

Tile size
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Value
   * - Cells after synthesis, of which |tile_flops| flops
     - |tile_cells|
   * - Cell area after synthesis
     - 4,332.7 µm²
   * - Cell area with scan flops (SDFHx1, 0.36 µm² in place of 0.29 µm²)
     - about 4,733 µm²
   * - Cell area with 8% growth for the tree and timing repair (the kit's growth is 8 to 24%)
     - about 5,112 µm²
   * - Core at 54% utilization and 1:1.7 (tall), rounded up to whole sites and an even number of rows
     - 74.736 x 127.440 µm
   * - Die, with a margin of 1.08 µm on every side (1:1.68)
     - |tile_outline|

Measured on the routed tile, the tile has |tile_placed| placed cells and |tile_area| of cells, which
fill |tile_utilization| of the core. A first outline sized with 15% growth routed at 50.7% and
stretched the bank select net, so the growth figure was lowered to the 7% that the tile showed.

Block size
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Value
   * - Width, 8 tiles of 76.896 µm at a pitch of 80.928 µm (channels of 4.032 µm), and the side margins
     - 645.732 µm
   * - Port-buffer band at the south edge, 18 rows
     - y = 0 to 4.86 µm
   * - South row, 129.6 µm tall
     - y = 4.86 to 134.46 µm
   * - Spine, 187 rows, 50.49 µm tall
     - y = 134.46 to 184.95 µm
   * - North row, 129.6 µm tall
     - y = 184.95 to 314.55 µm
   * - Port-buffer band at the north edge, 17 rows
     - y = 314.55 to 319.140 µm
   * - Outline
     - |block_outline|

Channels between tiles are plain and hold no cells. The requirements allow up to 12 µm, but the die-area
ceiling was set on this outline, so the channels stay at 4.032 µm. The bands along the north and south edges hold the weight port buffers, because every
top port meets a buffer before any logic or tile pin.

The spine has an odd number of rows so that no tile edge lies on the detailed router's cell grid, whose
lines run every 0.57 µm from the die's origin. With a spine of 186 rows the north row's spine edge lay at
184.68 µm, exactly 324 cells, and the router left wire stubs that ended on that edge at the tiles' pins.
A later router run then put such a pin into the window below the edge, which holds none of its access
points, and stopped. With 187 rows and a north band of 17, every tile pin (0.2 µm deep) clears the grid
by at least 60 nm, and the outline is unchanged. The top's floorplan stage fails if a tile edge comes
within 30 nm of the grid.

Inside the tile
---------------

Data flows from the weight edge to the spine edge. The weight FIFO lies along the weight edge. Below it
lie eight group bands, each holding one group's two banks and the LANES lookup multiplexers that read it,
and the lanes run across the bands as columns. Each table's wires therefore stay inside its own band,
which keeps the 48 concurrent table reads local. The lane back ends (accumulator, zero term and scale)
lie near the spine edge, and the table builder and tile control lie at the spine edge, where the
activations arrive.

Spine
-----

The distributor, sequencer, APB registers and crossings sit at the west end, near the activation and APB
pins and the clock pin. The stage 1 adders sit under their column pairs, the stage 2 adders under their
halves, the total near the east edge and the result port register and the credit landing register at the
east edge. Carry-save forms may be used inside a stage, but every long hop carries binary sums.

The hottest cut is at the last column pair. Across it run about 700 signal wires:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bus
     - Wires
   * - Two tiles' partials converging on the pair's adder, 2 x 6 x 25
     - 300
   * - Sum of the west half, 6 x 28
     - 168
   * - Sum of the other column pair of the east half, 6 x 27
     - 162
   * - Command bus copy of the pair
     - 76
   * - Total
     - about 706

The spine is 50.49 µm tall and offers about 1,050 horizontal M4 tracks (48 nm pitch) and 780 horizontal
M6 tracks (64 nm pitch), about 1,800 in all. The cut uses about two fifths, and the clock trunk and the
straps take part of the rest. Carry-save sums on the long hops would raise the cut to about 1,040 wires.
The long hops carry binary sums because, at the planned LANES = 8, carry-save sums needed about 1,300
wires and did not fit a narrower spine (Coaming-LUTMM design review, DR-13).

Layers and power
================

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Level
     - Signal layers
     - Supply
   * - tile
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, M7 crossing over the tiles
     - M8 and M9 mesh over the whole block, joined to the tiles' M6 pins and the spine's straps

Static IR drop is at most 3% per rail over the hierarchy. Because the drops of the levels add, the limit
is shared as 2.5% for the top and 0.5% for the tile. Power enters from the chip's bumps over the block,
one VDD and one VSS bump every 50 µm, each on a 16 µm pad whose footprint on the M9 straps gives the feed
points. The grid was sized for the 15.2 mW that a tile drew over the tile bench's whole ``cases`` run,
about 1.4 W/mm² over its die. With one feed point per bump the top's drop would be about 2.4% at that
density, and feeding across each pad's footprint halves it (Coaming-LUTMM design review, DR-7). In the
steady window of the sustained 1-bit run, which is what the block draws in use, a tile draws
|tile_power|, about 2.1 W/mm². Sign-off measures both levels at that window: the tile's static drop is
|tile_ir|, against its 0.5%, and the top's, with each tile counted at |tile_power|, is 1.37% on VDD and
1.50% on VSS, against its 2.5% (top-route-10). The Coaming-LUTMM integration notes state the bump
assumption for the chip.

SLVT cells are at most 28% of the cells at each level and over the hierarchy, for the chip's leakage
budget.

Late changes
============

A late fix to this block must be a metal-only change: the base layers stay as taped out and only wiring
and vias change. Both levels therefore carry spare cells from placement on, in clusters beside the logic
that a fix is likely to touch.

Expected changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Cells it needs
   * - A field or status bit in the APB registers or the configuration crossing
     - one or two flops, a read-data term (AO22 or AOI22) and an inverter or NAND for its set and clear
   * - A term in a control cone of the sequencer, the credit counter or the weight and activation
       handshakes
     - two to four gates (NAND, NOR, AOI, OAI), occasionally a flop to retime it
   * - A term in a tile's lane or table-builder control
     - two to four gates, an XOR or XNOR for a parity or compare, a 2:1 select
   * - A buffer or a resize for a timing fix
     - a buffer of two or four drive strengths, or an inverter pair

A status bit that software reads is the largest of these. Take a sticky bit set by the credit counter
(the sequencer's outstanding_q, on clk_core with a synchronous reset from core_reset). The clk_core side
is a DFFHQNx1 with its set and clear in an OAI21 and a NOR2 and two inverters, from the sequencer's
cluster. The APB registers are on pclk and the crossing's status synchronizer is full, so the bit needs
a synchronizer of its own (two DFFHQNx1) and a read-data term (a NAND3, a NAND2 and two inverters) from
the APB and crossing clusters, both clocked on pclk. That is 3 flops and 8 gates over two clusters and two
clocks. A per-lane fix in a tile needs one copy for each of the 6 lanes, for example 6 AO22 selects from
at least six clusters.

Change request STATUS.CREDIT_STALL
----------------------------------

The first late change is STATUS bit 4, CREDIT_STALL (Credits), asked for after the RTL freeze and made on
the layout of release 1.2 in metal alone, as release 1.3. The RTL carries the bit as
``lutmm_sequencer.credit_stall_q``, a synchronizer ``lutmm_config_crossing.u_stall_sync`` and read-data
bit 4 of STATUS. The fix builds the same logic from spares of three top clusters, with every register
storing the value that its RTL register holds, as the synthesized registers do. The base netlist gives
the terms by their nets:

* the issue of the sequencer is NOR2(b, o) in the base netlist, where o is 1 when the rows lack a beat,
  the bank is not full or a load takes the cycle, and b is 1 when the first plane waits for credit. When
  o is 0 the issue is ~b, so the stall is b & ~o;
* the true core_reset is a net of the inverter tree that feeds the registers' synchronous resets;
* the clear request is clear_request_seen & ~clear_ack_q. The clear acknowledge's D net gives
  clear_request_seen & ~core_reset, and its register's QN gives ~clear_ack_q;
* the APB side has the read enable of prdata (access_next & ~pwrite), the STATUS select (paddr == 0x14),
  and the present D net of the prdata[4] register, which is 0 whenever STATUS is selected.

.. list-table:: Patch map
   :header-rows: 1
   :widths: 14 14 14 58

   * - Cluster
     - Kind
     - Clock
     - Function
   * - sequencer
     - flop
     - clk_core
     - credit_stall_q: D from the NOR2 below, QN = ~credit_stall_q
   * - sequencer
     - inverter
     -
     - credit_stall_q = ~QN, to the AOI22 and the synchronizer
   * - sequencer
     - inverter
     -
     - ~o
   * - sequencer
     - nand2
     -
     - ~clear_request under ~core_reset: NAND2(clear_request_seen & ~core_reset, ~clear_ack_q)
   * - sequencer
     - aoi22
     -
     - ~((credit_stall_q & ~clear_request) | (b & ~o))
   * - sequencer
     - nor2
     -
     - next state: NOR2(core_reset, the AOI22), so a stall in the cycle of the clear sets the bit
   * - crossing
     - flop
     - pclk
     - first stage, D = credit_stall_q
   * - crossing
     - inverter
     -
     - QN of the first stage to the second stage's D, as in the other synchronizers
   * - crossing
     - flop
     - pclk
     - second stage, QN = ~credit_stall_status
   * - apb
     - inverter
     -
     - credit_stall_status = ~QN of the second stage
   * - apb
     - nand3
     -
     - NAND3(read enable, STATUS select, credit_stall_status)
   * - apb
     - inverter
     -
     - ~(present D of prdata[4])
   * - apb
     - nand2
     -
     - new D of prdata[4]: the old D or the STATUS term

That is 3 flops and 10 gates, against the estimate of 3 flops and 8 gates above. The sticky bit's set and
clear take five gates rather than four, because the set is a term of two nets (b & ~o) and a set in the
cycle of the clear must win. The synchronizer keeps the inverter between its stages that every
synchronizer of the design has. The spare flops are in no scan chain, so the three new registers are not
scanned. Each spare is the nearest free spare of its kind in its cluster to the
nets that it joins. The fix changes no cell, place or clock net: it moves the spares' inputs from their
tie cells to the nets above, connects their outputs, and moves the D pin of prdata[4] from its old net
to the new NAND2. Only the nets that change are routed again. Two set paths run on clk_core into the
spare flop, from the sequencer's credit compare through b and the AOI22, and from the core reset register
through the clear acknowledge's D net and the NAND2, which is the longer. The read path runs on pclk from
the second stage through the read term into prdata[4]. The hand-off's spare lists mark the spares that the fix used.

Spare cluster
-------------

Every cluster holds the same 23 cells, all in the LVT flavour that most of the design uses, so that a
spare has the speed of the logic it joins and the SLVT share is not raised.

.. list-table::
   :header-rows: 1
   :widths: 20 25 10 45

   * - Kind
     - Kit cell
     - Count
     - Use
   * - inverter
     - INVx2
     - 2
     - polarity, select inversion, a buffer pair
   * - buffer
     - BUFx2
     - 2
     - a repeater or a hold delay on a retimed net
   * - buffer_strong
     - BUFx4
     - 1
     - a repeater on a long or heavily loaded net
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - control terms
   * - nand3, nor3
     - NAND3x1, NOR3x1
     - 1 each
     - three-input terms
   * - aoi21, oai21, aoi22, oai22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - set and clear of a sticky bit, read-data terms
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - 1 each
     - parity, compare, a conditional inversion
   * - mux2
     - AO22x1
     - 1
     - a 2:1 select with an inverter of the cluster on the select, since the kit has no multiplexer
       cell
   * - flop
     - DFFHQNx1
     - 2
     - a new register; its synchronous reset is a gate in front of it, as in every register of the
       design
   * - flop_reset
     - DFFASRHQNx1
     - 1
     - a register with an asynchronous set or reset. The design resets asynchronously only in its reset
       synchronizers, which need two such stages, so alone it serves as a third plain flop. The APB and
       crossing clusters together hold two on pclk.
   * - tie_low, tie_high
     - TIELOx1, TIEHIx1
     - 1 each
     - tie the cluster's inputs, and a constant for a fix

A cluster is about 11.4 µm of row, 3.1 µm², and is placed as one compact group of about 2.3 x 2.7 µm.
Spare instances are named ``spare_<cluster>_<kind>_<n>``, with the cluster's index after its name where a
plan entry makes several. Every data input of a spare is tied to its cluster's TIELOx1, the active-low
set and reset of DFFASRHQNx1 to its TIEHIx1, and every output is left open. The gates and tie cells are
dont_touch so that repair leaves them alone, and every spare is placed fixed. Spare flops are in no scan
chain, so a register that a fix builds from one is not scanned.

The spare flops are clocked on a leaf of the clock tree: their clock pins join the level's clock net
before the tree is built, so a fix wires only their data and outputs and never changes a clock net after
sign-off. Clocking them on a tie and leaving the clock to a later wire would save their clock pin power
but would load a leaf buffer and move its skew in a metal-only change. The cost is one more sink per
spare flop on trees of thousands, and the flops' clock pin power. Measured against release 1.1 (tile-spares-2
and top-route-11 against release-6), the tile's register tree went from 1,732 to 1,780 sinks, its flat
insertion at SS from 229.6 to 259.9 ps to 229.6 to 258.7 ps and its skew from 30.2 to 29.1 ps, and the
clock part of its power at the workload from 2.78 to 2.90 mW, about 2.4 µW a spare flop with its leaf
wiring. Over the hierarchy the flat insertion of clk_core reads 490.4 to 563.8 ps and the skew 73.4 ps,
against 479.4 to 568.0 ps and 88.6 ps, with the top's flow also changed.

Plan
----

flow/spares.json holds the plan that the flow places and the spare check reads. A cluster's centre is
the centroid of the flops or pins that its query finds once global placement is done. Where a query is
split, its objects are sorted by x into equal columns, each column by y into equal rows, and each group
makes one cluster. Pins are moved 4 µm into the core.

.. list-table:: Tile clusters
   :header-rows: 1
   :widths: 20 50 10 20

   * - Cluster
     - Query
     - Clusters
     - Clock
   * - weight
     - pins wt_plane*, three columns
     - 3
     - clk_core
   * - lane_head
     - flops of the lanes' head registers (g_lane*.u_lane.head_*), two columns
     - 2
     - clk_core
   * - table
     - flops of the table (u_table.*), two columns of two rows
     - 4
     - clk_core
   * - lane_back
     - the lanes' accumulators (g_lane*.u_lane.accumulator*), three columns
     - 3
     - clk_core
   * - builder
     - flops of the table builder (u_builder.*)
     - 1
     - clk_core
   * - activation
     - pins cmd_act_data*
     - 1
     - clk_core
   * - spine
     - pins part_data*, two columns
     - 2
     - clk_core

The tile holds 16 clusters, 368 spares, about 1.1% of its placed cells. Every placed cell of the tile
lies within 40 µm (Manhattan, centre to the cluster's centre) of a full cluster.

.. list-table:: Top clusters
   :header-rows: 1
   :widths: 20 50 10 20

   * - Cluster
     - Query
     - Clusters
     - Clock
   * - sequencer
     - flops of the sequencer, its accepted_q registers aside (they lie in the spine)
     - 1
     - clk_core
   * - apb
     - the APB read-data and error registers (prdata*, pslverr*)
     - 1
     - pclk
   * - crossing
     - flops of the configuration crossing, its result_event_q registers aside
     - 1
     - pclk
   * - distributor
     - flops of the activation distributor
     - 1
     - clk_core
   * - pair_0 to pair_3
     - flops of each spine pair (u_spine.g_pair[n].*)
     - 4
     - clk_core
   * - command_0 to command_3
     - flops of each pair's command stage (g_pair[n].u_cmd_stage.*)
     - 4
     - clk_core
   * - half
     - flops of the spine halves, two columns
     - 2
     - clk_core
   * - result
     - the result port register and the credit landing register
     - 1
     - clk_core

The top holds 15 clusters, 345 spares, about 1.1% of its own placed cells. Every placed cell of the spine
lies within 120 µm of a full cluster. The bands along the weight edges hold only port buffers and their
hold delay cells. They are outside the reach rule, and a hold fix there takes a detour of about 300 µm to
a spine cluster. One cluster's buffers and inverters chained give about 55 ps at FF, enough for one path;
a hold miss across a bus cannot be fixed with spares.

The count follows from the reach and the cluster. Clusters at the units that the expected changes touch,
spread until every cell is within reach, come to 16 in the tile and 15 at the top. A tile then holds 16
cells of each single kind (32 NAND2 and 32 NOR2), enough for two per-lane fixes of a 2:1 select, or about
a dozen local control fixes of two to four gates. The top holds 6 spare flops on pclk (4 plain), enough
for two status bits with their synchronizers, and 39 on clk_core. The area is
about 49 µm² per tile (0.5% of its core) and 46 µm² at the top, within both die ceilings and the tile's
utilization band.

The spare check (``make check-spares``) reads each level's final database and fails where a cluster or
a kind is short, a spare input is not tied, an output is connected, a spare is on a scan chain, or a
cell is out of reach. The hand-off carries each level's spare list.

Verification
============

The reference model computes results both by the formula and by the lookup form and checks each width.
The tile bench checks every tile output, and the top bench every result, against the formula, and
each bench has a run that replays the reference model's files. The sustained 1-bit run prints
``FIGURE reductions_per_cycle`` over its steady window, which must be 1.0 or more, and
``FIGURE result_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Assertion
     - Unit
     - Fires when
   * - fifo_overflow
     - weight input
     - a beat is written into a full FIFO
   * - fifo_underflow
     - weight input
     - an empty FIFO is popped
   * - bank_collision
     - tile
     - an activation beat and an issue land on the same bank in one cycle
   * - table_depths
     - tile
     - the builder's write depth exceeds the lookup's read depth
   * - check_count
     - sequencer
     - a row holds more than READY_LIMIT beats accepted and not issued
   * - check_bound
     - spine
     - a tile result is not on res_valid within five cycles
   * - check_origin
     - spine
     - res_valid has no tile result behind it
   * - check_valid
     - spine
     - the sixteen tiles' valids differ

Bench runs
----------

Each run of a bench is selected by its ``+test`` argument. A list such as ``+test=credits,stall`` runs its
tests in turn in one simulation, which keeps the top bench within the twelve runs that sign-off takes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bench
     - Run
     - Covers
   * - tile
     - ``cases``
     - passes from the reference model's files, at full rate
   * - tile
     - ``random``
     - random values, B from 1 to 4 or fixed at 4, random issue, beat and activation gaps
   * - tile
     - ``sparse``
     - long gaps on every input and up to 12 passes per vector
   * - tile
     - ``full``
     - B = 1 at one issue per cycle, with each vector's first issue in the first cycle allowed
   * - tile
     - ``fifo``
     - weight beats arriving faster than issues, the FIFO kept near full
   * - tile
     - ``reset``
     - core_reset of 1 to 6 cycles in mid-traffic with live inputs
   * - top
     - ``workload``
     - the sustained 1-bit run, ``FIGURE reductions_per_cycle`` and ``FIGURE result_latency_cycles``
   * - top
     - ``cases``
     - vectors and results from the reference model's files, with configuration changes between vectors
   * - top
     - ``gaps``
     - random gaps on each row and on the activations, one row running dry, then both
   * - top
     - ``credits``
     - credit limits of 0 and 1, late credits, excess credits and CREDIT_ERR
   * - top
     - ``stall``
     - CREDIT_STALL: limits of 0, 1 and 5, waits for a beat or the bank, a credit in the plane's first cycle,
       a one-cycle stall swept across the core's clear and a first plane swept across a load, a credit
       dropped while a first plane waits at a limit of 0, a credit with no result outstanding swept across a
       first plane's issue, a stall with LOAD pending, reads around the bit's set and clear, each reset alone
       in mid-stall
   * - top
     - ``rate``
     - the result rate one pass below |p_min| passes per vector and at it
   * - top
     - ``registers``
     - the register map, access types, failing accesses and strobes
   * - top
     - ``config``
     - configuration writes and LOAD while passes run, a LOAD while passes are in flight and credits
       returned ahead of their results, a pause in mid-vector, weights waiting at a load
   * - top
     - ``switch``
     - bank switches with zero points in every tile, first pass in the first cycle allowed
   * - top
     - ``core_reset``
     - rst_core_n alone in mid-traffic and in each cycle of a load handshake, traffic in the first cycle
       after, and rst_core_n falling in each cycle around the start and the end of a run of results at one
       per cycle, early, late and at a random point in the cycle
   * - top
     - ``apb_reset``
     - presetn alone in mid-traffic and in each cycle of a load handshake, a write in the first cycle after
   * - top
     - ``resets``
     - both resets at their minimum lengths from random states, alone and together

Sign-off levels
===============

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Level
     - Top module
     - Limits
   * - tile
     - lutmm_tile
     - the specification's tile limits, including 0.5% IR drop and routing up to M6
   * - top
     - lutmm
     - the specification's top limits, including 2.5% IR drop, routing up to M7 and supply up to M9

The modes are func and shift, and the SDC clocks are clk_core and pclk. The tile's port budgets are
derived from the top's and stand in the tile's own configuration.

Figures
=======

Each figure below is defined once and used by name in all the Coaming-LUTMM documents. Every figure is
measured by the run named, except the LOAD_PENDING edge, which is derived from the handshake
(Configuration), and one kind of estimate. The tile port budgets are derived from the top's port budgets
and the planned placement, and stay estimates until flat timing of the routed top measures them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Measured by
   * - Minimum passes per vector for full rate at B = 1
     - |p_min|
     - |run_workload| and |run_below|
   * - Credit round trip at B = 1, first plane to the next first plane that its credit allows (16 + B + D
       cycles at B bits)
     - |credit_trip|
     - |run_credits|
   * - clk_core edge after rst_core_n rises at which the readies rise
     - |core_release|
     - |run_core_reset|
   * - pclk edge after presetn rises at which pready rises
     - |apb_release|
     - |run_apb_reset|
   * - pclk edge after the edge that completes a LOAD write at which LOAD_PENDING falls, with the
       sequencer idle and no synchronizer taking its extra cycle
     - |load_time|
     - derived from the handshake (Configuration)
   * - Cells in one tile
     - |tile_cells|
     - tile synthesis
   * - Flip-flops in one tile
     - |tile_flops|
     - tile synthesis
   * - Cells of the top's own logic, before port buffers
     - |top_cells|
     - top synthesis
   * - Flip-flops of the top's own logic
     - |top_flops|
     - top synthesis
   * - Placed cells in one tile
     - |tile_placed|
     - measured on the routed tile
   * - Tile cell area after the tree, scan and repair
     - |tile_area|
     - measured on the routed tile
   * - Tile utilization
     - |tile_utilization|
     - measured on the routed tile
   * - Tile clock tree
     - |tile_clock|
     - measured on the routed tile
   * - Tile static IR drop
     - |tile_ir|
     - measured on the routed tile
   * - Tile power in the steady window of the sustained 1-bit run
     - |tile_power|
     - measured on the routed tile
   * - Placed cells in the block
     - |block_cells|
     - checks/slvt_share.py on the final netlists of top-route-10
   * - Tile outline (die)
     - |tile_outline|
     - tile floorplan
   * - Block outline
     - |block_outline|
     - top floorplan, placed and not yet routed
   * - Tile input budget, weight edge data and valid
     - |tb_weight|
     - top timing, flat, not yet run
   * - Tile input budget, command bus and core_reset
     - |tb_command|
     - top timing, flat, not yet run
   * - Tile input budget, wt_ready
     - |tb_ready|
     - top timing, flat, not yet run
   * - Tile input budget, scan_en
     - |tb_scan_en|
     - top timing, flat, not yet run
   * - Tile budget, scan_in and scan_out
     - |tb_scan|
     - top timing, flat, not yet run
   * - Tile output budget, part_valid and part_data
     - |tb_part|
     - top timing, flat, not yet run
