Santolina-TSA SRAM banking
==========================

The block was planned on the 64x256 single-port SRAM, which the current
memory release withdraws. Both buffers are therefore built on
``fakeram7_128x64``, and the coefficient tables stay on ``fakeram7_256x32``.
The block buffer at the top and the band buffer in each partition keep the
cycle latency of the 64x256 plan. The figures below compare the banking as
built (run T28 with its partition B33, the run from an empty build of
commit be53eff that releases 1.1) with the 24 macros of the plan.

Macro shapes
------------

Sizes and pins are read from the kit's LEF as installed
(``$FLOW_HOME/platforms/asap7/lef``). That folder still holds
``fakeram7_64x256.lef``. The run-time platform that ``make platform`` builds
leaves the shape out, and no netlist of either level holds an instance of it
(synthesized, final and hand-off netlists of runs T28 and B33, ``make
check-64x256-all``).

=================  ============  ======  =================  ========  ===========  =========
Shape              Words x bits  Bits    Size (um)          Area um²  Signal pins  IR power
=================  ============  ======  =================  ========  ===========  =========
fakeram7_64x256    64 x 256      16,384  33.250 x 46.800    1,556.1   521          3.2 mW
fakeram7_128x64    128 x 64      8,192   16.720 x 21.600    361.2     138          1.6 mW
fakeram7_256x32    256 x 32      8,192   8.360 x 42.000     351.1     75           1.6 mW
=================  ============  ======  =================  ========  ===========  =========

Each shape also has a VDD and a VSS pin. All pins are on M4, and the LEF
obstructs M1 to M4 over the whole macro. The signal pins are the address,
ce_in, we_in, clk and one read and one write bit per data bit. Areas are
those of the LEF outlines. The SRAM Liberty views give smaller areas
(1,517.4 um² for the 64x256, 344.0 um² for both 8 kbit shapes), and
synthesis reports those.

SRAM power for the IR analysis is the specification's fixed figure: 3.2 mW
for a macro larger than 8 kbit and 1.6 mW otherwise. Both shapes in use
hold 8,192 bits, so all macros of the block count at 1.6 mW
(Santolina-TSA plan, Power grid and IR drop).

Banking by level
----------------

The 64x256 plan has a block buffer of 2 blocks x 2 polarizations of 64x256
at the top, and one 64x256 band buffer and four 256x32 tables in each
partition.

=====================  ===========================  ======  ========  ===========  ========
Level, 64x256 plan     Macros                       Count   Area um²  Signal pins  IR power
=====================  ===========================  ======  ========  ===========  ========
``tsa_top``            4 x 64x256                   4       6,224.4   2,084        12.8 mW
``tsa_band``, one      1 x 64x256, 4 x 256x32       5       2,960.6   821          9.6 mW
``tsa_band``, four     4 x 64x256, 16 x 256x32      20      11,842.3  3,284        38.4 mW
block                  8 x 64x256, 16 x 256x32      24      18,066.7  5,368        51.2 mW
=====================  ===========================  ======  ========  ===========  ========

As built, the top holds 16 ``fakeram7_128x64`` (run T28) and each partition
four ``fakeram7_128x64`` and four ``fakeram7_256x32`` (run B33). The counts
are those of the hand-off netlists.

=====================  ===========================  ======  ========  ===========  ========
Level, as built        Macros                       Count   Area um²  Signal pins  IR power
=====================  ===========================  ======  ========  ===========  ========
``tsa_top``            16 x 128x64                  16      5,778.4   2,208        25.6 mW
``tsa_band``, one      4 x 128x64, 4 x 256x32       8       2,849.1   852          12.8 mW
``tsa_band``, four     16 x 128x64, 16 x 256x32     32      11,396.4  3,408        51.2 mW
block                  32 x 128x64, 16 x 256x32     48      17,174.8  5,616        76.8 mW
=====================  ===========================  ======  ========  ===========  ========

======================  ==============  =============  ===========  ===========
Change                  ``tsa_top``     ``tsa_band``   four bands   block
======================  ==============  =============  ===========  ===========
macros                  +12             +3             +12          +24
macro area              -446.0 um²      -111.5 um²     -446.0 um²   -891.9 um²
                        (-7.2%)         (-3.8%)        (-3.8%)      (-4.9%)
signal pins             +124            +31            +124         +248
supply pins             +24             +6             +24          +48
SRAM power for IR       +12.8 mW        +3.2 mW        +12.8 mW     +25.6 mW
======================  ==============  =============  ===========  ===========

The macro count doubles while the macro area falls by 4.9%. A buffer is
written and read in the same cycle, and a single-port macro serves one
address per cycle, so writes and reads must go to different macros. Each
buffer macro therefore uses 64 of its 128 words. The buffers hold twice the
bits of the plan (131,072 at the top against 65,536, and 32,768 per band
buffer against 16,384), and half of them are unused. The SRAM power for IR
rises by half, from 51.2 to 76.8 mW.

What the rebanking adds
-----------------------

Block buffer. Each bank holds one block per polarization in four lane
macros. Word w of a block (8 bins) is written at address w into all four
lane macros of the bank of the block's parity, with bin pair m in lane
(m + b) mod 4, where b = w div 16 is the band that owns the word. In read
cycle t, partition b reads its feed word t from address 16b + t div 4 of
lane (t + b) mod 4. The four partitions then use four different lanes, and
each lane macro sees one read address per cycle. This costs a write lane
rotation (an AND-OR of four 64-bit sources per lane and polarization) and a
read crossbar (an AND-OR of eight 64-bit macro outputs per partition and
polarization). The crossbar select is one-hot and registered with the read.
Each partition and polarization has its own copy of it, so that no select
bit drives more than 64 data bits. With the band selects of the lane
rotation this comes to 96 select registers, where a single copy would need
7. The block buffer with its lane rotation and crossbar synthesizes to
5,086 standard cells besides its 16 macros, in the top's synthesis of run
T14. No 64x256 version was synthesized, so the logic that the rebanking adds
is not measured against one.

Read after block complete. A bank is read only once its block is complete,
for 64 consecutive cycles from the cycle after the block's last write. The
write bank changes only when a block is accepted, so a block that is cut
short is overwritten by the next one in the same bank, and the next write
to a bank being read belongs to the second accepted block after it. At
68-cycle spacing block n is read at edges 66 to 129, and block n+2 first
writes at edge 138. Even with blocks back to back at 64 cycles the first
write (edge 130) follows the last read. A read and a write therefore never
meet in one macro, and an assertion in the block buffer checks it in all
testbench runs.

Band buffer. The four macros are X even, X odd, Y even and Y odd. Feed word
w of a polarization goes into the macro of parity w mod 2, at an address
that selects the buffer half and the word. The read of the delayed block
runs one cycle behind the writes of the current block, so the word read and
the word written always differ in parity and use different macros. The read
data are selected by the registered parity of the read.

Tables. The four 256x32 tables are unchanged from the plan.

Latency
-------

Read data, after any lane, bank or parity select, is registered in the
cycle in which the macro returns it. The select is registered at the read
edge together with the macro's own read, so the select adds no edge. The
RTL registers the first bins of a block at the edges of the plan's pipeline
(Santolina-TSA plan, Pipeline and latency), which the rebanking had to
keep.

================================  ============  ========
Stage                             Plan          RTL
================================  ============  ========
block buffer writes, words 0..63  2 to 65       2 to 65
first block buffer read           66            66
crossbar output register (feed)   67            67
band buffer write, read           69, 70        69, 70
band buffer read data register    71            71
output register (bandN_*)         76            76
================================  ============  ========

The testbench measures these figures. In the release run from an empty
build of commit be53eff (runs T28 and B33) its workload test printed the same lines on the
RTL in sign-off's bench and, in sign-off's gatesim, on the final netlist
of each level from four starting states::

    FIGURE block_cycles 68
    FIGURE latency_cycles 76
    FIGURE loop_blocks 2

The first output word leaves 76 cycles after the first input word, against
the specification's 88, and a block leaves every 68 cycles. The error of
block n sets the rotation of block n+2.
