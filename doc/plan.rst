Santolina-TSA plan
==================

Santolina-TSA aligns the timing of four subcarrier bands of the hub DSP.
Each band comes from a different leaf transceiver and runs its own timing
loop. A frequency-domain Gardner detector measures the residual timing
error of a block, a proportional-integral loop filter turns it into a
tracked delay, and a linear-phase rotator applies that delay, plus a
programmed skew between polarizations X and Y, to the bins two blocks
later. The block is built in ASAP7 for a 1.1 GHz core clock, on the SRAM
release from which the 64x256 shape is withdrawn.

The block top ``tsa_top`` holds the band splitter, the configuration unit
and four instances of one hardened band partition ``tsa_band``. Ports,
registers, arithmetic, ordering rules and reset behaviour are specified in
Santolina-TSA interface and are not repeated here.

===================  ==========================================================
Item                 Name
===================  ==========================================================
levels               ``tsa_top``, ``tsa_band``
partition instances  ``u_band0`` (north-west), ``u_band1`` (north-east),
                     ``u_band2`` (south-west), ``u_band3`` (south-east), band N
                     on the ``bandN_`` ports
clock port           ``clk`` at both levels
reset                ``rst_n``, asynchronous at ``tsa_top``, synchronous at
                     ``tsa_band``
SRAM wrappers        ``tsa_sram_128x64``, ``tsa_sram_256x32``
other wrappers       ``tsa_clock_gate`` (ICG with test enable),
                     ``tsa_reset_sync``
sizing parameter     ``COEF_WIDTH``, rotation coefficient width
===================  ==========================================================

Data flow
---------

Data flows from west to east. A block of 512 bins per polarization arrives
on bin_x and bin_y in 64 cycles. At the top, the input register takes each
word, and the block buffer holds it until the whole block has arrived. Once
the block is complete, the read crossbar feeds each partition 2 bins per
cycle per polarization on feed_x and feed_y, all four partitions in the
same cycles. Configuration words in idle cycles of the bin bus go to the
configuration unit, which holds the request queue, the top registers and
the reply queue. It sends band requests on cfg_* in feed idle cycles and
hands replies to ``u_band0`` on reply_valid and reply_data when reply_ready
allows. The reset synchronizer drives the reset of the top logic and, one stage
earlier, the rst_n pins of the four partitions.

==================  ===========================================================
Unit (``tsa_top``)  Function
==================  ===========================================================
input register      registers bin_* and the configuration word, drops blocks
                    cut short
block buffer        ping-pong buffer of one block per polarization per bank, 16
                    ``fakeram7_128x64``, write lane rotation
read crossbar       one 4-to-1 lane select per partition and polarization,
                    registered onto feed_*
configuration unit  packet decoder, request queue, top registers, reply queue,
                    band request sequencing
reset synchronizer  ``tsa_reset_sync``, four stages, bypassed in test_mode
==================  ===========================================================

In a partition, the input register takes the feed, and the band buffer
applies the coarse delay of 0 or 1 block. On read, the gain stage scales
each value by 2^G and rounds and saturates it to 12 bits. The rotator
multiplies each bin by its coefficient. The phase generator runs ahead of
the data. It computes the phase of each bin from the tracked delay and the
polarization's skew, reads the quarter-wave table and folds the quadrant.
The detector and the block power accumulator take the rotated bins, and the
loop filter turns the block's error into the delay used two blocks later.
The output register drives out_*, with the skip and stuff flags and the
reply merge.

==========================  ==================================================
Unit (``tsa_band``)         Function
==========================  ==================================================
band buffer                 four ``fakeram7_128x64``, coarse delay, unread bit
                            per half
gain                        gain in 6 dB steps, rounding and saturation to 12
                            bits
phase generator and tables  10-bit phase per bin, four ``fakeram7_256x32``
                            quarter-wave tables (one per lane), quadrant fold
                            and sign
rotator                     four complex multipliers (X even, X odd, Y even, Y
                            odd), 12-bit data by COEF_WIDTH coefficient, three
                            stages
detector                    one band-edge pair per cycle from a pair store,
                            real and imaginary sums, block power
loop filter                 error turned back by the wrap count, PI filter,
                            delay accumulator, hold, skip and stuff
configuration               band registers, shadow copies, table write queue,
                            read response
output                      output register, skip and stuff flags, reply merge
==========================  ==================================================

The detector is the frequency-domain form of Gardner's detector. It does
not depend on carrier phase, so it runs ahead of carrier recovery. The hold
on low signal and the skip or stuff of a sample when the delay wraps follow
the reference below (Timing Recovery).

Memories and rebanking
----------------------

The architecture was planned on the 64x256 single-port SRAM. Both buffers
are rebanked onto ``fakeram7_128x64`` (128 words of 64 bits, 16.72 x 21.6
um, 361.2 um²) at the same cycle latency. The coefficient tables stay on
``fakeram7_256x32`` (8.36 x 42.0 um, 351.1 um²). The 64x256 macro is 33.25
x 46.8 um (1,556.1 um²).

==========================  ===========  ========  ===========  ========
Buffer                      64x256 plan  um²       Rebanked     um²
==========================  ===========  ========  ===========  ========
top block buffer            4 x 64x256   6,224.4   16 x 128x64  5,778.4
band buffers, 4 partitions  4 x 64x256   6,224.4   16 x 128x64  5,778.4
tables, 4 partitions        16 x 256x32  5,617.9   16 x 256x32  5,617.9
block total                 24 macros    18,066.7  48 macros    17,174.8
==========================  ===========  ========  ===========  ========

The macro count doubles from 24 to 48, while macro area falls by 892 um²
(4.9%). A partition holds 8 macros (2,849 um²) instead of 5, and 852 macro
signal pins instead of 821.

The count is set by ports, not by bits. Because a buffer is written and
read in the same cycle and a single-port macro serves one address per
cycle, writes and reads must go to different macros. Each buffer macro
therefore uses 64 of its 128 words. Writes are whole 64-bit words, since
the shape has no write mask. Read data, after any lane or bank select, is
registered in the cycle it is read.

Block buffer
~~~~~~~~~~~~

The block buffer has two banks, one per block parity, and each bank has
four lane macros per polarization. Global word w (8 bins) is written at
address w into all four lane macros of the bank, with bin pair m (bins 2m
and 2m+1 of the word) in lane (m + b) mod 4, where b = w div 16 is the band
that owns the word. Partition b reads its feed word t from address 16b + t
div 4 of lane (t + b) mod 4. In any read cycle the four partitions
therefore use four different lanes, and each lane macro takes one read
address.

The crossbar select is registered with the read, one-hot over the eight
macros of a polarization (two banks of four lanes), so that each output bit
is an AND-OR of eight macro bits. Each partition and polarization has its
own copy of these eight select bits, and the band select of the write lane
rotation is held once per lane and polarization. No select bit therefore
drives more than 64 bits, in place of 512 with a single copy, at a cost of
96 select registers in place of 7. The copies carry the keep attribute,
because synthesis would otherwise merge equal registers.

A bank is read for 64 cycles from the cycle after its block's last write.
The bank toggles only when a block is accepted. The next block therefore
writes the other bank, and a block that is cut short is overwritten by the
block after it. The next write to a bank being read belongs to the second
accepted block after it. With block starts 68 cycles apart, block n is read
at edges 66 to 129 and block n+2 first writes at edge 2 + 136 = 138, 8
edges after the last read. Even with blocks back to back at 64 cycles, the
first write (edge 130) follows the last read. A read and a write therefore
never meet in one macro.

Band buffer
~~~~~~~~~~~

The four band buffer macros are X even, X odd, Y even and Y odd. Feed word
w of a polarization is stored in the macro of parity w mod 2, at an address
that selects the half (block slot parity) and the word. The read of the
delayed block runs one cycle behind the writes of the current block. The
word read and the word written then differ in parity and use different
macros. The unread bits and the outcomes of a delay change are given in
Santolina-TSA interface, Band buffer.

Coefficient tables
~~~~~~~~~~~~~~~~~~

The four tables hold equal contents, one per lane, because each lane reads
a coefficient in each cycle of a block. A table write is written to all
four at once, in a cycle in which the tables are not read. The table width
does not depend on COEF_WIDTH, because the coefficient is taken from the
16-bit entry by a shift.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a block's first word is on bin_*. The table
gives the edge at which each stage registers the block's first bins, at
zero coarse delay.

=================================  ========
Stage                              Edge
=================================  ========
top input register                 1
block buffer write, words 0 to 63  2 to 65
first block buffer read            66
crossbar output register (feed_*)  67
partition input register           68
band buffer write, read            69, 70
band buffer read data register     71
gain and rounding                  72
rotator stages                     73 to 75
output register (bandN_*)          76
=================================  ========

The first output word leaves 76 cycles after the first input word, against
a bound of 88, so 12 cycles are spare. A stage is added only where placed
timing shows the need, and then in all four bands alike, to keep the four
band outputs aligned. The phase generator and the table read run ahead of
the data and add no latency.

Loop timing
-----------

Edges below count from cycle 0 of block m, at 68-cycle spacing. Block m's
rotated bins leave the last rotator stage at edges 75 to 138 (word t at
edge 75 + t).

A detector pair is complete when its upper bin arrives. Each cycle brings
two upper bins per polarization, so up to four pairs complete per cycle. The
detector stores the bins of each pair in a 16-entry store indexed by pair
number and takes one pair per cycle, both polarizations together, from 10
cycles after the slot's first word on. Each pair gives both the imaginary
part e and the real part r of its product by a three-product form, which the
loop needs to turn the error back after a wrap (see Loop filter in
Santolina-TSA interface). The sums e and r are taken 15 cycles after the
slot's last word, at edge 153, so that pairs of consecutive blocks never
meet, and the block power is complete at edge 144. The loop filter turns e
back by the wrap count with a serial multiply of 11 cycles and writes D(m)
and its wrap flag at edge 173 (106 cycles after feed_sob), whatever the pair
setting. An earlier form computed every pair in the cycle it completed, with
eight products, and grew to about 49,000 cells once r was added.

The pair count stays capped at 16 per polarization. Pairs beyond it would
need bins outside the band's band edges for any useful spacing, and the cap
keeps the detector setting within 5 bits.

Block m+2 starts on bin_* 136 cycles after block m, and its sob reaches the
partition input register at edge 204. The margin is counted to edge 201
(136 + 65), a few cycles ahead of that sob, and is 201 - 173 = 28 cycles
as built (26 cycles in the plan). At a block
spacing of S cycles the margin is 2S - 108 cycles, which grows with wider
spacing.

The phase generator loads the delay once per block, at the sob of the block
it rotates, from the loop update of the block two earlier in the band's own
slot count. Above a spacing of about 108 cycles the update of slot m+1 is
ready before slot m+2 starts, and the phase generator still takes D(m). The
update from slot m is therefore applied at slot m+2 at any spacing, and the
model can predict which block carries a wrap flag.

Throughput
----------

A block uses 64 of every 68 cycles on bin_*, on the feeds and on the band
outputs. The datapath is therefore busy 64/68 = 94% of the time. The four
idle cycles per block carry the configuration words at the input, the band
requests on cfg_* (executed only in feed idle cycles) and the replies on
band 0. At most four requests and four replies fit in one gap, and the
eight-entry request and reply queues hold two gaps' worth. COEF_WIDTH does
not change the throughput.

Clocking and modes
------------------

========  ====  ========  =====  ==================  =========================
Clock     Port  Period    Mode   scan_en, test_mode  Uncertainty (setup, hold)
========  ====  ========  =====  ==================  =========================
core_clk  clk   0.909 ns  func   0, 0                27 ps, 8 ps
scan_clk  clk   5.0 ns    shift  1, 1                27 ps, 8 ps
========  ====  ========  =====  ==================  =========================

The chip's test clock controller supplies the shift clock on clk. The two
clocks are asynchronous and never run together, so each mode has one clock
domain and no crossing inside the block. The only asynchronous input is
rst_n. Setup is checked at SS (0.63 V, 100 C), and hold at SS and FF.

In func, the input delay of 410 ps on bin_* leaves 909 - 27 - 410 = 472 ps
for the input port buffer, the wire and the setup of the top input
register. The output delay of 365 ps on bandN_* leaves 909 - 27 - 365 = 517
ps from the clock pin of a partition's output register to the east port.
For ``u_band0`` and ``u_band2`` this path crosses the neighbouring
partition. In shift, every port has half the scan_clk period (2.5 ns)
outside the block.

Reset
~~~~~

``tsa_reset_sync`` clears two stages asynchronously and follows them with
two plain stages, so that the synchronized reset both asserts and releases
just after a clk edge. The first two are the only asynchronous flip-flops.
All four are kept off the scan chains. In test_mode the synchronizer is
bypassed so that the tester drives reset.
The last stage goes to the top's control registers. The rst_n pins of the
four partitions take the third stage, and each partition registers it once
for its output register and once more for the rest of its logic, so that
every reset tree in a partition starts at a register of its own and the
outputs clear at the same edge as the top's registers. In test_mode the
partition's output register takes rst_n directly and the rest one edge
later, as before. The reset is timed as a data net at core_clk. All other
registers use synchronous reset or none (datapath).

Clock gates
~~~~~~~~~~~

``tsa_clock_gate`` wraps ``ICGx1_ASAP7_75t_L`` with its test enable on
scan_en. The inverted synchronized reset is ORed into the enable of each
gate, so that gated registers see the reset while their group is idle.
Valid and control registers are on ungated clocks. Gated groups are the
configuration registers, the loop filter, the detector accumulators and
pipeline stages in idle cycles.

Scan
~~~~

Every flip-flop is a scan flip-flop except the four synchronizer stages.
Each partition has four chains, scan_in on its west edge and scan_out on
its east edge. The top has eight chains.

==========  ============================================================
Top chain   Path
==========  ============================================================
i = 0 to 3  top segment, chain i of ``u_band0``, chain i of ``u_band1``,
            scan_out[i]
i = 4 to 7  top segment, chain i - 4 of ``u_band2``, chain i - 4 of
            ``u_band3``, scan_out[i]
==========  ============================================================

The kit's scan flip-flop has only an inverted output, so a chain may invert
its data.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base. SLVT is used only on paths that need it, on at most 25% of
the cells at each level. RVT replaces LVT where slack allows.

Floorplan
---------

The partition is sized from its routed cell area at 54% utilization, and
the outline from its pieces.

=======================  ========================  ===============================
Item                     Value                     Derivation
=======================  ========================  ===============================
``tsa_band`` cells       27,000 (estimate)         COEF_WIDTH 12, about 2,300 of
                                                   them hold buffers at SRAM inputs
cell area after CTS      4,400 um² (estimate)      after scan and clock tree
cell area routed         5,060 um² (estimate)      4,400 x 1.15
partition macros         2,849 um²                 4 x 361.2 + 4 x 351.1
partition core           156 x 94 um (14,664 um²)  (5,060 + 2,849) / 0.54 = 14,646
``tsa_top`` cells        15,000 (estimate)         about 5,800 of them hold
                                                   buffers at SRAM inputs
splitter macros          5,779 um²                 16 x 361.2
splitter column          62 um wide                2 x 16.72 um of SRAM and a
                                                   28.6 um logic channel
block width              390 um                    62 + 6 + 156 + 6 + 156 + 4
block height             196 um                    94 + 6 + 94 + 2
=======================  ========================  ===============================

The partition shape follows from the outline rule. With partition width w
and height h, the block is 78 + 2w wide and 8 + 2h tall, and twice as wide
as tall when w = 2h - 31. With wh = 14,650 um² this gives h = 93.7 um, so
the partition is 156 x 94 um and the block 390 x 196 um (ratio 1.99). At
the routed estimate the partition utilization is (5,060 + 2,849) / 14,664 =
53.9%. Utilization is counted on the final layout as standard-cell area
(taps included, fill and decap excluded) plus macro area over the core
area. The partition size is recomputed from the first placement.

The first synthesis gave about 45% more cells than the estimate (runs
record, Partition size at the first synthesis). The first placement had
6,641 um² of standard cells, so the core was set from
(6,641 x 1.15 + 2,849) / 0.54 = 19,419 um² to 179.118 x 108.540 um, which
is whole rows and sites.

That core did not route. Its signals have only M2 to M5, and the four band
buffer SRAMs stood in two abutted stacks in front of the west pins (86.4 um
of the 108.5 um edge), so the west pins' nets, the write data and the feed
registers all passed through the 22.1 um band between the stacks (runs
record, Partition back end). The core was then enlarged to 201.204 x
116.100 um (40.8% at run B11) instead of moving the macros, and the routed
picture showed the north-east and south-east quarters nearly empty.

The partition is now sized again at 54%. B11 routed 6,682 um² of standard
cells with taps; with the macros, (6,682 + 2,849) / 0.54 = 17,650 um². With
w = 2h - 31 and whole rows (0.27 um) and sites (0.054 um) this is a core of
173.124 x 102.060 um (17,669 um², 53.9% at B11's cell area) and, with the
1.08 um margin, a die of 175.284 x 104.220 um (18,268 um², at most 18,300
in the limits). The macros are placed from the data flow, as given
under Partition below. Utilization is judged from both sides on the final layout:
53% to 55%.

Top
~~~

The splitter fills a 62 um column along the west edge. Its 16 SRAMs stand
in two columns of eight (8 x 21.6 = 172.8 um of the 214.7 um core height). The
west column is mirrored (MY) and the east column is placed R0, so that the
M4 pins of both face the 27.5 um logic channel between them. The channel
holds the input port buffers, the input registers, the lane selects, the
crossbar and the configuration unit. Scaled by the partition's area per
cell, the top's 15,000 cells take about 2,800 um² routed (estimate), 37% of
the 7,640 um² of the column outside the macros.

East of the splitter, past a 6 um gap that keeps the partition pins away
from the east SRAM column, the partitions sit in a 2 x 2 array with 6 um
channels. A 4 um strip along the east edge holds the output port buffers,
and 1 um is left along the north and south edges. Each partition origin is
snapped up to the 0.048 um M4 pitch, so that the partition pins meet the
top's tracks. With the 175.284 x 104.220 um partition the die is 428.598 x
216.810 um (92,925 um², at most 93,000 in the limits), 1.98 times as wide
as tall.

Input nets cross the west SRAM column, and feed nets the east column, on
M6. Feeds to ``u_band1`` and ``u_band3`` cross ``u_band0`` and ``u_band2``
on M6, and the outputs of ``u_band0`` and ``u_band2`` cross ``u_band1`` and
``u_band3`` on M6 to the east strip. M6 is the horizontal layer over both,
because the SRAMs block M1 to M4 and a partition routes up to M5. A
crossing spans at most 6 + 175.3 + 6 = 187.3 um. No cell can stand over a
partition, so each crossing is a held wire between a buffer on either side
of the partition it crosses: a BUFx12f that drives it, and a BUFx4 in the
channel that takes its far end for a feed or a response, or the output
port itself for an output. Repair leaves the held wire alone. Its slew is
set by its own RC, most of which is the coupling to neighbouring crossings
at minimum spacing, so the crossings are kept apart. The feeds and
responses of a row are spread evenly over the middle of its height, at
least 18 um from the partitions' north and south edges, in the order of
the far partition's pins, and the buffers in the channel carry them along
it to their pins. Each response crossing also keeps a free M6 track on
either side (three times the M6 spacing), because M6 cannot be drawn
wider: its width table steps from 0.032 to 0.16 um. An output crossing runs
level with its port, and the ports of ``u_band0`` and ``u_band2`` take the
middle of their row's part of the east edge, with those of ``u_band1`` and
``u_band3`` above and below them.

==================================  =========  =======================  ===
Region crossed on M6                Nets       M6 tracks (64 nm pitch)  Use
==================================  =========  =======================  ===
west SRAM column, 216 um            527        3,381                    16%
east SRAM column, 216 um            about 950  3,381                    28%
``u_band0`` or ``u_band2``, 104 um  211        1,628                    26%
``u_band1`` or ``u_band3``, 104 um  101        1,628                    12%
==================================  =========  =======================  ===

Each partition takes 211 nets from the splitter (feed_*, cfg_*, rsp_*,
reply_ready, rst_n, scan_en and test_mode). The east column also carries
the scan_in nets of ``u_band0`` and ``u_band2`` and the 97 reply nets of
``u_band0``, 4 x 211 + 8 + 97 = 949 in all. The reply inputs of the other
three partitions are tied at their pins.

The top has 527 pins on the west edge (clk, rst_n, bin_*, scan_en,
test_mode and scan_in) and 409 on the east edge (bandN_* and scan_out).

Partition
~~~~~~~~~

Partition pins are on M4 (0.048 um pitch), 2,171 tracks along each 104.2 um
edge. The SRAMs stand in the four corners, so each edge's pins keep to the
span between its corners. Inputs and the read response (313 pins) are on
the west edge between 24% and 76% of the height (1,129 tracks, one pin in
3.6): feed_x and reply_data[95:48] in the lower part, feed_y and
reply_data[47:0] in the upper part, clk at mid-height, and the controls
(rst_n, feed_valid, feed_sob, cfg_*, rsp_*, reply_valid, reply_ready,
scan_en, test_mode, scan_in) between them. Outputs and scan_out (105 pins)
are on the east edge between 44% and 56% (260 tracks, one pin in 2.5):
out_x in the lower part, out_y in the upper part, the controls between.

==================  ======  ==============  =========  ================================
SRAM                Orient  x, y (um)       Pins face  Role
==================  ======  ==============  =========  ================================
band buffer X even  MY      1.08, 1.10      east       channel of the X pair, 12 um
band buffer X odd   R0      29.81, 1.10     west       channel of the X pair
band buffer Y even  MY      1.08, 81.50     east       channel of the Y pair, 12 um
band buffer Y odd   R0      29.81, 81.50    west       channel of the Y pair
table X even        MY      149.47, 1.10    east       channel of the X tables, 8 um
table X odd         R0      165.83, 1.10    west       channel of the X tables
table Y even        MY      149.47, 61.01   east       channel of the Y tables, 8 um
table Y odd         R0      165.83, 61.01   west       channel of the Y tables
==================  ======  ==============  =========  ================================

Coordinates are die coordinates of the lower-left corner (core from 1.08
to 174.204 um in x and 1.08 to 103.14 um in y). The band buffer macros are
16.72 x 21.6 um, the tables 8.36 x 42.0 um. Each pair faces a logic channel
between its two macros, with their backs to the core edge and to the
logic, so that the write data and the read data of both macros of a pair
meet in one place. The channels open onto the middle of the core, the
band buffer channels north and south of the west pins and the table
channels north and south of the east pins. No two SRAMs are closer than
8 um, and the floorplan stops if any two touch.

The corners keep the middle of the core open from the west pins to the
east pins. A vertical cut through the band buffers is open from y 22.7
to 81.5 um (58.8 um, 1,225 M4 tracks), and one through the tables from
y 43.1 to 61.0 um, which only the output nets need, since the tables stand
at the east edge. Three earlier arrangements had macros with logic on both
sides: band buffer pairs 22 um back from the west edge and table pairs
staggered on the south and north edges, or in one row on the south edge.
Global routing then ran hundreds of west-east nets over the tables, where
M2 and M4 have no capacity, and never cleared the overflow (runs B12 to
B15 in the runs record, Partition back end). The corner arrangement
routed globally with no overflow at 53.3% (run B16).

A half-density strip on each SRAM's pin side keeps room for the hold
buffers of its inputs (2.46 um at a band buffer, 0.73 um at a table), and
a 1 um halo keeps cells and taps off the macros' edges. SRAMs are placed
only as R0 or MY, on the site grid and with their pins on M4 tracks.

Layers
~~~~~~

``tsa_band`` uses M1 to M5 for signals and power. ``tsa_top`` routes
signals on M1 to M7. M7 obstructions keep one M7 track in three free of
block wires over the whole outline for the chip's routing, and the top's
LEF shows those tracks free (2,031 of the 6,093 M7 tracks across 390 um).
M8 and M9 carry power.

Power grid and IR drop
----------------------

``tsa_band`` has M1 and M2 rails and M5 straps over the whole core, the
SRAMs included, whose supply pins are M4. Its supply pins are the M5
straps. ``tsa_top`` has M8 and M9 straps over the whole block, joined down
to the M5 straps of the partitions and of the splitter column. The chip's
bumps are taken as a 50 um array per rail on M9, and each bump is entered
in the top's sign-off configuration as source points spread over its 16 um
pad. The M8 and M9 straps are denser over the splitter column.

The 3% static drop per rail is split between the levels, since their drops
add. The figures in millivolts are at the typical corner (0.70 V), at which
the drop is analysed.

============  =====  =======  ================================
Level         Share  Drop     Path
============  =====  =======  ================================
``tsa_top``   2.5%   17.5 mV  bumps to the partitions' M5 pins
``tsa_band``  0.5%   3.5 mV   M5 straps to cells and SRAM pins
============  =====  =======  ================================

SRAM power for this analysis is 1.6 mW per macro, because each shape used
has 8,192 bits and none is larger than 8 kbit. A partition's SRAMs draw 8 x
1.6 = 12.8 mW, and the splitter column's 16 x 1.6 = 25.6 mW in 62 x 196 =
12,152 um² (2.1 W/mm² before logic, 36.6 mA per rail). The block's 48
macros draw 76.8 mW, against 51.2 mW in the 64x256 plan (8 x 3.2 + 16 x
1.6), where each 16 kbit 64x256 counts at 3.2 mW.

Partition port budgets
----------------------

The port budgets of ``tsa_band`` are derived from the top. Every partition
port meets a top register or a top port within one core_clk cycle (909 ps,
less 27 ps setup uncertainty). For a partition input, the top's share of
that cycle is the clock-to-output of the launching top register plus the
wire and buffer delay of the crossing, measured on the placed top. For an
output, it is the wire and buffer delay plus the setup of the capturing top
register, or plus the top's output delay of 365 ps for out_*. Any
difference in clock arrival between the top register and the partition's
clock pin is added to the top's share, and the partition's budget is the
cycle less that share. One partition abstract serves all four instances, so
each budget is set by the worst instance. That is ``u_band1`` or
``u_band3`` for the west ports, whose nets cross a partition, and
``u_band0`` or ``u_band2`` for out_*. The budgets are confirmed by flat
timing of the routed top with the partitions' netlists and parasitics.

The budgets below are those of the partition's SDC. They were set from
estimates of the top's share and are confirmed once the top is routed and
timed flat. The budgets of rst_n, rsp_valid, rsp_data and reply_ready were
moved once the top's global route on the 54% partition (run T10c) showed
where each path takes its time, and those of feed_* and cfg_* once the
routed top (run T11) gave their crossings, with the reset and the read
address registered inside the partition.

==========================  ==================  ==========  ====================================
Ports                       Worst instance      Budget      Top share (estimate)
==========================  ==================  ==========  ====================================
feed_*                      u_band1, u_band3    350 ps in   51 ps clock to output, about 100 ps
                                                            over 167 um of M6, 30 ps skew (328
                                                            to 330 ps routed, run T11)
cfg_*                       u_band1, u_band3    360 ps in   as feed_* (313 to 341 ps routed, run
                                                            T11); inside, only the partition's
                                                            request register, the write decode
                                                            into clock gates and the table queue
scan_*, test_mode           u_band1, u_band3    300 ps in   as feed_*
reply_valid, reply_data     u_band0             200 ps in   beside the splitter, no partition
                                                            crossed
rst_n                       u_band1, u_band3    400 ps in   up to two partition widths from the
                                                            synchronizer (250 to 290 ps at global
                                                            route); inside, one register
rsp_valid, rsp_data         u_band1, u_band3    520 ps out  about 200 um back to the configuration
                                                            unit, where rsp_valid selects the
                                                            reply word for 32 bits (about 350 ps)
reply_ready                 u_band0             450 ps out  beside the splitter, through the reply
                                                            queue's pop logic
out_*, scan_out             u_band0, u_band2    600 ps out  365 ps output delay, a crossing buffer
                                                            that drives the port, about 60 ps
                                                            across the next partition and 30 ps
                                                            skew
all ports in shift mode     all four            2,500 ps    half the shift period
==========================  ==================  ==========  ====================================

Coefficient width
-----------------

COEF_WIDTH is planned at 12 bits and accepted from 10 to 14. It sets the
width of the rotator's coefficients and multipliers and of the phase
generator's folded output, and moves size more than any other choice. The
tables keep their 32-bit entries at any width, and the throughput does not
change. IDENT reports the value built.

The value was chosen at the first synthesis. Every accepted width gave more
than the planned 27,000 cells (30,771 at 10, 32,064 at 12 and 33,680 at 14,
before scan and repair), so the smallest width, 10, is the nearest and is
built. The cell counts below are those of the flow's synthesis at
COEF_WIDTH 10 (run C1 in the runs table), before scan and repair. The
detector, loop filter and total rows are those of run S5, with the delay-wrap
correction.

=======================================  =======  ========================
Unit                                     Cells    COEF_WIDTH dependence
=======================================  =======  ========================
rotator                                  11,304   four complex multipliers
                                                  of 12 x COEF_WIDTH bits
phase generator                          1,386    none
tables (queue, fold and sign)            1,967    fold and sign only
band buffer and gain                     2,895    none
detector and block power                 16,369   none
loop filter                              3,681    none
configuration                            652      none
output                                   438      none
``tsa_band`` total                       38,713
``tsa_top`` alone, first synthesis       9,290
=======================================  =======  ========================

Reference
---------

P. A. Dmochowski and P. J. McLane, Joint timing and pilot symbol channel
estimation for diversity receivers in Rayleigh fading channels, Section
II-C, Receiver Architecture (Timing Recovery).