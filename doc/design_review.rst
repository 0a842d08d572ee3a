Santolina-TSA design review
===========================

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it in ordinary operation, at its
limits, under errors and mode changes, and against its budgets, and
reported only faults that they could show with a failing case. The plan was
then changed as stated below, and Santolina-TSA plan describes the result.
Failing cases refer to the plan as reviewed, so R11 and R12 use the first
floorplan with 150 x 90 um partitions.

Findings
--------

A covering test in lower case is a testbench run, selected as in
+test=pairs_max. Every run passes on the RTL, and CI repeats them at each
landing. The four-state reset simulation is the project's own check
(make check-reset-x). R10 and R11 are judged on the routed layouts, and
R12 on the placed and on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With first bin 0, spacing 116 and 12 pairs per polarization, pairs
       complete four per cycle at edges 133 to 138, and the detector, at
       one pair per cycle, finishes near edge 157, not 140. At 40 pairs per polarization
       (spacing 88), 80 pairs per 68-cycle block build a backlog that
       misses block n+2.
     - medium
     - At most 16 pairs per polarization and loop timing recomputed. As
       built, the detector keeps each pair's bins in a 16-entry store and
       takes one pair per cycle from 10 cycles after the slot's first word,
       so pairs of two blocks never meet. The sums are taken at edge 153
       and the loop output is written at edge 173 for any pair setting,
       28 cycles ahead of block n+2.
     - pairs_max
     - passes
   * - R2
     - Four reads in every input gap reach band 0's output about nine edges
       later. The fourth misses the four-cycle output window, and a
       four-entry reply queue drops one read every second block. A reply
       without a handshake also depends on the latency of ``u_band0``.
     - medium
     - Eight-entry reply queue, and reply_ready from the partition so that
       the top sends a reply only into an idle output cycle.
     - replies
     - passes
   * - R3
     - A detector setting written before block n+1 applies when its sob
       enters the band, while block n's pairs are still summed, so block n
       uses two settings. A phase generator that reads the delay directly
       bends a ramp in mid-block when the update lands.
     - medium
     - The sob travels with the data and each unit loads its shadow copy
       when the sob reaches it. The phase generator loads the delay once
       per block.
     - settings
     - passes
   * - R4
     - rst_n asserted while a band is idle leaves the gate enables low.
       Gated configuration and loop registers keep old or unknown values
       through reset, and a gated valid stage can hold out_valid high.
     - high
     - The synchronized reset is ORed into the enable of each clock gate,
       and valid and control registers are on ungated clocks.
     - reset_mid, reset_idle, four-state reset simulation (make check-reset-x)
     - pass on the RTL and on both synthesized netlists
   * - R5
     - The tables are not reset. The first blocks after reset are rotated
       with unknown coefficients, and the integrator, delay, skip and stuff
       become unknown for good.
     - high
     - A loop_enable bit per band, off after reset, holds the integrator
       and delay at zero and skip and stuff low until the host sets it.
     - unloaded, four-state reset simulation (make check-reset-x)
     - pass on the RTL and on both synthesized netlists
   * - R6
     - A coarse delay change from 0 to 1 at block 6 reads block 5 again
       after it has left. A change from 1 to 0 never reads block 5. Delay 1
       right after reset sends the half written before reset out as valid
       data.
     - medium
     - An unread bit per buffer half, giving one empty slot on 0 to 1 and a
       counted drop on 1 to 0.
     - delay_switch
     - passes
   * - R7
     - Bins wait 67 cycles in the block buffer, but a configuration word
       reaches the band in a few. An X skew written in the gap after block
       n can apply to block n while a later Y skew does not.
     - medium
     - Band requests are queued at the top and executed in feed idle cycles
       after the previous block is fed, so a write applies from the first
       block that starts on bin_* after it.
     - settings
     - passes
   * - R8
     - With blocks 120 cycles apart, block n's update (about edge 175)
       exists before block n+1's ramp (near edge 185). A phase generator
       that takes the current delay applies it one block early, and the
       model cannot tell which block carries a wrap flag.
     - medium
     - The phase generator takes the update of slot m-2 at the sob of slot
       m, in the band's own slot count.
     - spacing
     - passes
   * - R9
     - At gain step 0, an input of 0x7FF8 rounds to +2048, which wraps to
       -2048 in 12 bits.
     - medium
     - Round, then saturate to 12 bits.
     - gain_sat
     - passes
   * - R10
     - The 16 splitter SRAMs draw 25.6 mW in about 11,400 um² (2.2 W/mm²
       before logic). Scaled from a mesh of this kit, one source point per
       bump at 50 um gives about 3.8%, over the whole 3% budget, and points
       spread over each pad still about 2.2 to 2.4% against a 2.0% top
       share (estimates).
     - high
     - Bumps entered as points spread over 16 um pads, denser M8 and M9
       over the splitter column, and the budget split as 2.5% top and 0.5%
       partition.
     - IR check of the top's sign-off on the first routed top
     - the routed top drops 2.242% against its 2.5% share (run T6), and
       with the partition's 0.553% the sum is 2.794% against 3% (make
       check-ir-sum); the partition's own VSS drop is over its 0.5% share
       (runs B10 and B11)
   * - R11
     - (4,400 + 2,849) / (150 x 90) = 53.7% with the cell area after scan
       and clock tree. About 2,300 hold buffers at SRAM inputs and the
       usual 8 to 24% growth to routing give 56 to 61% on the final layout.
     - medium
     - Core sized from the routed area, (4,400 x 1.15 + 2,849) / 0.54 =
       14,650 um², 156 x 94 um, and recomputed from the first placement.
     - utilization check on the first routed partition (make check-physical)
     - passes at 40.8% on the routed partition (runs B10 and B11), whose core was
       enlarged to 201.204 x 116.100 um because the 54% core did not
       route on M2 to M5; the 54% target is not reached
   * - R12
     - Two 90 um partitions and a 6 um channel need 186 um against a 184 um
       outline. 62 + 150 + 6 + 150 leaves 2 um of the width for both the
       gap west of ``u_band0`` and ``u_band2``, whose M4 pins would face
       the east SRAM column, and the east strip of output port buffers.
     - medium
     - Outline derived from its pieces, 390 x 196 um, with a 6 um gap and a
       4 um east strip.
     - top floorplan and its check of pin sides and channel widths (make check-physical)
     - passes at placement and on the routed top (run T6); outline now
       484.8 x 244.9 um

Closed without change
---------------------

These cases were walked through the plan and found to close:

- one block at full rate (first output at edge 76), and blocks back to back
  at 68 cycles in both buffers
- four bands on four lanes of the block buffer in every read cycle
- the bin rates in and out, and the port budgets on both edges
- unbuffered M6 crossings of a partition (at most 168 um)
- the block buffer read path and the hold of SRAM inputs
- M6 track use over the splitter column, and the pin counts of both levels
- scan shift at 200 MHz over eight chains, and entering and leaving scan
  shift

Second review
-------------

A second review of the plan worked five more cases through it. Each case
that held for the plan has a directed test, chained into one of the
testbench runs (for example +test=gain_sat,wrap_track).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A wrap of D moves the rotation by one sample while the signal stays,
       so every pair product turns by 2 pi s / 512. The loop then pulls D
       back across the wrap and flags skips and stuffs again and again
       (40 of each where one was due, in the test before the fix). A model
       written from the same rule agrees with the RTL.
     - high
     - A wrap count w travels with D, and the loop turns the complex pair
       sum back by 2 pi s w / 512 before the filter. The detector gives
       the real part of the pair sum as well.
     - wrap_track
     - fixed
   * - S2
     - A ramp counted from bin 0 turns the band centre by pi d, so the
       carrier jumps at every wrap.
     - high
     - None needed. The phase is counted from the band centre (k - 64) in
       the specification, the RTL and the model.
     - phase_origin
     - already handled
   * - S3
     - If a block that is cut short counted for the bank choice, the next
       block would be written into the bank still being read.
     - high
     - None needed. The write bank changes only on a block's 64th word,
       and an assertion checks that a bank is never written while it is
       read.
     - restart
     - already handled
   * - S4
     - The synchronizer asserts its output asynchronously into synchronous
       resets and clock gate enables, so a fall of rst_n near an edge can
       make outputs metastable or cut a gated clock pulse short.
     - high
     - Two plain stages after the asynchronously cleared pair, so that the
       reset asserts and releases just after an edge. The first accepted
       word after release moves from edge E+2 to E+4.
     - reset_edge, reset_mid
     - fixed
   * - S5
     - At a coarse delay of one block, a setting written in the gap after
       block n reaches block n, which is read out after the write, while
       the specification named block n+1.
     - medium
     - The specification and the model state the rule of the RTL: a
       setting applies from the first block read out of the band buffer
       after the write reaches the band.
     - delay_one_settings
     - fixed in the specification

Partition floorplan review
--------------------------

The partition floorplan at 54% (Santolina-TSA plan, Floorplan, Partition)
was reviewed before its first placement, by a reviewer who had no part in
it and worked from the requirements, the plan and the floorplan database
alone. The review worked pins and tracks on each edge, SRAM gaps and pin
access, the routing supply through each macro cut, port budgets against
crossing lengths, the grid over the SRAMs and the utilization. It found
two faults, neither of which moves a macro.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The plan counted 1,633 M2 tracks through the 58.8 um cut between
       the band buffer pairs, and only the west pins' nets and the write
       data. The floorplan has 1,525 M2 tracks there (1,308 clear of the
       rails), and each pair also sends the read data of its west macro
       round the pair, about 665 nets in all, 54% of the 1,225 M4 tracks.
     - low
     - The plan gives the corrected supply and demand and the role of each
       macro.
     - runs B12 and B13 at global route
     - fixed in the plan
   * - P2
     - The plan's Top subsection still gave the 156 x 94 um partition: a
       196 um block height and a 168 um unbuffered crossing, where the new
       die gives 216.4 um and 187.3 um. Partition origins 1 um and 6 um
       apart would put the partition pins up to 8 nm off the top's M4
       tracks.
     - low
     - The Top subsection is restated from the new die. The top's
       floorplan already snaps each partition origin up to the 0.048 um
       M4 pitch.
     - top floorplan on the new partition
     - fixed in the plan

Cases worked without a fault: 313 west pins on 2,171 M4 tracks and 105
east pins, all on tracks; no SRAM pin facing another macro's back or the
core edge, and no rows in the 1.1 um gaps; 450 M4 tracks for the 138 pins
of a band buffer edge; hold strips sized for five BUFx2 an input; the
table cuts at 43% of their M4 tracks; every port inside its budget by
estimate (rst_n the tightest, about 130 ps spare); every SRAM supply rail
crossed by M5 straps of its own net; and 53.8% to 53.9% utilization at
B11's cell area.

Corner arrangement
~~~~~~~~~~~~~~~~~~

The arrangement that replaced the reviewed one after global routing
(SRAM pairs in the four corners, run B16) was reviewed in the same way,
after its global route and while it was being detail-routed, so this
review did not precede its first placement. It found no fault in the
geometry, the routing supply through the middle (43% of the tracks at the
band buffer cut, 49% at the table cut), the channels, the grid or the
utilization (53.3% at global route, die 18,268 um²). It found three faults
in timing across the partition.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P3
     - rst_n has a 500 ps input budget as if it reached one register, but
       the output register takes it directly at 104 endpoints, the 96
       data registers 90 to 116 um from the west pins. At global route
       this is the worst setup path (-25.2 ps, 15 of 35 failing
       endpoints).
     - high
     - The budget moved to 400 ps, since the top takes 250 to 290 ps of
       it (run T10c) and the buffer tree to the output registers' reset
       gates about 340 ps inside; at 500 ps B16 kept -11.2 ps at sign-off
       after its ECO. At 400 ps B18 still missed by 2.1 ps after routing.
       The RTL now gives the partitions the synchronizer's third stage,
       and each partition registers it once for its output register and
       once more for the rest, so rst_n reaches one register inside the
       partition. The outputs clear at the same edge as before in both
       modes (Santolina-TSA interface, Reset).
     - runs B16, B18, B19; bench on the RTL and the final netlists
     - fixed in the RTL
   * - P4
     - The output registers sit 59 to 86 um from their east pins instead
       of along the east edge, leaving 25 ps of the 282 ps that the
       600 ps output budget allows inside.
     - low
     - A placement region for the output registers in the open span
       between the table pairs (x 150 to 174 um, y 44 to 60 um) was
       tried and taken out again. It gained 17.8 ps on the outputs, but
       the reply word that these registers also load enters at the west
       pins, and its path across the partition missed by 47.3 ps at SS
       after the ECO. The registers keep their place.
     - runs B28, B29
     - open
   * - P5
     - cfg_addr runs about 110 um to the read multiplexer and back to the
       read_data registers by the west pins: seven bits fail at global
       route, the worst at -15.3 ps.
     - medium
     - Repair keeps 10 ps in hand at placement and global route. B16's
       ECO repaired the path, but its routes of every net anew left six
       bits at up to -8.5 ps at sign-off. The routed top takes 313 to
       341 ps of the 300 ps budget (run T11) and flat timing finds
       -96.4 ps across the hierarchy. The partition now registers the read
       address with the request and selects the value in the next cycle
       straight into rsp_data, so that the crossing and the read
       multiplexer each get a cycle; the response still comes two cycles
       after the request, with the value of the cycle after it. The write
       decode and the table queue's write strobe still take cfg_* in the
       cycle of the request; they end at clock gates, which repair leaves
       alone, so the budget went to 360 ps (B19a at 420 ps: +3.3 ps, B19b
       at 390 ps: -0.1 ps at global route).
     - runs B19a, B19b, B19, T12; bench (band port bench: reads right
       after and before writes)
     - fixed in the RTL

The plan's track counts on the edges were taken from the core height
instead of the die height (2,171, 1,129 and 260 tracks, not 2,126, 1,105
and 255); the plan is corrected.

Crossings under the slew limit
------------------------------

The locked limits of release 1.1 hold every pin to 320 ps of slew, ports
and partition pins included. The case "unbuffered M6 crossings of a
partition" above was closed on length and delay alone. Worked again
against the routed top of release 1.0 (run T19), it fails.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 14 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A feed crossing from its BUFx12f to ``u_band1/feed_x[39]`` has
       58.3 fF, 50.5 fF of it coupling to the crossings beside it at
       minimum spacing, and reaches 403.9 ps at the pin; eleven pins are
       over 320 ps at SS, four of them output ports. The feeds are bunched
       at the height of the far partition's pins and jog on M5 and M7 to
       reach them; three outputs ran 180 um on M4 along the channel to
       ports up to 45 um above or below their partition pin.
     - high
     - Each crossing is held between a buffer on either side of the
       partition it crosses. Feeds and responses are spread evenly over
       the middle of the row in pin order, at least 18 um from the
       partition edges, and a BUFx4 in the channel carries each feed to
       its pin. An output crossing runs level with its port, and the
       west partitions' ports take the middle of the east edge.
     - runs T20 to T24
     - fixed in the flow
