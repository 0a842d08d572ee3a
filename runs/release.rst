Runs from an empty build
========================

Each run is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
made beside the lock, so that sign-off compared it, with an empty build
folder and 15 cores. It builds the partition from synthesis to its views,
signs it off beside the top's build, builds the top on the partition's
final views, writes the hand-off, signs off the top and runs the project's
own checks. The only change in each clone is runs/signoff.csv, which
``--record`` writes. The latest run comes first.

B32 and T27 (commits cd4ad98 and 1703108), toward release 1.1
-------------------------------------------------------------

A clean clone of commit cd4ad98 (the clock tree rules of dde1d83 and an
empty signoff/pending, on top of everything that B31 and T26 carried) ran
``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=B32/T27`` from 22:27:51
on 2026-12-23, with an empty build folder, on 15 cores. It built the partition from
synthesis to its views, signed the partition off (SIGNOFF PASS) and built
the top to GDS, and then stopped in the top's hand-off at 02:00: the
guard of ``flow/common/handoff_sdc.tcl`` that no ``source`` is left in a
stand-alone SDC matched the name of the top's reference register at the
fast corner, ``u_block_buffer.g_feed[0].g_polarization[0].source[k]``. The
own checks that followed ran without the top's sign-off and hand-off and
were stopped. Commit 1703108 makes the guard look for a
``source`` command instead of the word. The clone was advanced to it (the
only local change, runs/signoff.csv from ``--record``, was kept) and
``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=B32/T27`` ran again in
the same build folder from 02:10:38. No stage's inputs had changed, so it
built nothing again: it signed off the partition again, wrote the
hand-off, signed off the top and ran the own checks. Every figure below
is from that second invocation, except the step times up to the top's
GDS.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   22:34        7 min
partition tree, global route       22:49        15 min
partition detailed route           23:52        63 min at 8 threads
partition ECO                      00:48        56 min: 1 buffer and 3 hold
                                                buffers, every net routed
                                                from its guides
partition finish, views            00:52        4 min
partition sign-off                 01:08        17 min, PASS, beside the
                                                top's build
partition ``--release``            01:38        19 min, PASS
top synthesis to global route      01:00        8 min
top detailed route                 01:54        54 min at 8 threads
top ECO                            01:55        1 min: a pin swap, judged
                                                no change
top finish                         01:57        2 min
hand-off                           02:00        stopped by the guard
partition sign-off, again          02:26        16 min, PASS (at 1703108)
hand-off, again                    02:15        4 min, HANDOFF PASS
top sign-off                       02:44        29 min, FAIL
own checks                         03:00        16 min, 9 of 10 pass
=================================  ===========  ==============================

=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF PASS    28 passed; frozen, antenna, rebuilt, levels,
                           faults and record not applicable.
                           ``signoff run --release`` (out
                           build/signoff/tsa_band_release): SIGNOFF PASS,
                           29 passed, record compared
tsa_top    SIGNOFF FAIL    26 passed; routing, lvs and parasitics failed
                           on two open nets; frozen, antenna, rebuilt,
                           faults and record not applicable
hand-off   HANDOFF PASS    32 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

The partition passes both clock items that B31 missed: the worst clock
pin at TT is ``u_config.table_data[12]`` at 32.3 ps (at most 60), and the
latest port register at SS is ``u_buffer.feed_active`` at 27.7 ps after
the port registers' mean (at most 45.45). signoff/pending is empty.

The top fails on two nets of its reset synchronizer:

::

    fail opens: 2 of 20419 signal nets open: net14748 (u_reset_sync._10_/A on M1 at 43.524 107.844 um does not reach input14748/Y), net18385 (u_reset_sync._10_/B on M1 at 43.335 107.847 um does not reach u_reset_sync._12_/A2)

The top's ECO found +3.7 ps of setup at u_band1/rst_n in its own
extraction (margin 5 ps) and repaired it by swapping the two inputs of
``u_reset_sync._10_``. It compared instances by master, place and
orientation only, judged that nothing had changed, and passed the routed
database on with its wires on the old pins. The parasitics check found
the same two nets without parasitics, and flat timing stopped on them.
Commits c577280 and 07200d3 mend the ECO (no pin swaps in its setup
repair, a pin's new net counts as a change, and a database with nothing
to route again passes on as the routed file itself); on a copy of T27's
routed database the mended ECO and the finishing stage give a top that
passes sign-off's routing, lvs and parasitics checks
(``runs/top_backend.rst``). The mend has not been through a run of its
own from an empty build, so this run does not release 1.1.
``signoff run --release`` of the top was not run, since it fails.

The top's figures below were read with those two nets unannotated, in the
reset synchronizer, whose worst path had +3.7 ps in the flow.

==============================  =====================  =====================
Figure                          tsa_band (B32)         tsa_top (T27)
==============================  =====================  =====================
setup slack, func SS            +14.1 ps               +50.1 ps
hold slack, func FF             +5.4 ps                +6.8 ps
setup slack, shift SS           +1,985.5 ps            +1,736.2 ps
clock slew at TT, worst pin     32.3 ps (at most 60)   46.0 ps
port register skew at SS        27.7 ps (at most       22.7 ps
                                45.45)
clock latency at SS             284.5 ps               427.7 ps
worst data slew at SS           313.8 ps               271.8 ps, a crossing
                                                       buffer input
worst data slew, output port                           201.9 ps, band0_y[26]
worst data slew, partition pin                         159.3 ps,
                                                       u_band2/feed_y[37]
IR drop                         0.189% (share 0.5%)    1.578% (share 2.5%)
power at TT, workload           25.6 mW                139.0 mW
die                             18,268 um²             92,924 um²
                                (at most 18,300)       (at most 93,000)
utilization                     53.7%
placed cells                    45,529                 18,435
synthesized cells               38,681                 10,905
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
bench, RTL and gatesim          68, 76, 2              68, 76, 2
==============================  =====================  =====================

The slews at the ports and partition pins are the worst slew_max over
the top's 409 output ports and the 1,680 pins of the four partitions, in
OpenSTA on sign-off's SS parasitics of T27.

=================================  ======  ==================================================
Own check                          Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        FAIL    2 loaded drivers without parasitics
                                           (input14748/Y, wire18385/Y) in all four
                                           runs; with them unannotated, func SS setup
                                           +15.5 ps, FF hold +4.7 ps, shift SS setup
                                           +1,706.5 ps
physical                           PASS    partition 53.7%, SLVT 6.2%; top SLVT 3.2%
IR sum                             PASS    1.767% (at most 3%)
mutant proofs                      PASS    72 facts and cases proved
hand-off read alone                PASS    12 sessions, port slacks within 0.000 ps of
                                           sign-off
=================================  ======  ==================================================

The budget report of T27 puts the feed of u_band1 (404.4 of 350 ps) and
of u_band3 (401.3 of 350 ps), cfg into u_band1 (421.4 of 360 ps) and
reply_data into u_band0 (204.3 of 200 ps) over their partition budgets.

B31 and T26 (commits 5a0cc06 to 4f2fdf1), toward release 1.1
-------------------------------------------------------------

A clean clone of commit 5a0cc06 (the band buffer's mend of wrap flags that
meet, on top of the slew limit, the crossings and the hand-off of release
1.1) ran ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=B31/T26`` from
16:35:40 to 21:00:38, 4 hours 25 minutes in all, on a replaced machine of
15 cores. The clone was advanced twice while the partition was being
built, each time to a commit that changes no file that a stage reads: at
16:57 to a54ab2f (the specification's points, and mutant proofs that leave
out the RTL's own clocked assertions, read only by the own checks), and
at 19:31 to 4f2fdf1 (the pending rows below, read by sign-off). The
partition's sign-off was run again at 4f2fdf1 with ``--record``, and the
top's sign-off, the hand-off and the own checks ran at 4f2fdf1. The only
local change is runs/signoff.csv, which ``--record`` writes.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   16:41        6 min
partition tree, global route       16:54        13 min
partition detailed route           17:54        60 min at 8 threads
partition ECO (1 hold buffer,      18:56        62 min
every net routed from its guides)
partition finish, views            19:00        4 min
partition sign-off                 about 19:25  FAIL on clocks, beside the
                                                top's build
partition sign-off at 4f2fdf1      19:49        18 min, OPEN
top synthesis to global route      19:08        8 min
top detailed route                 20:06        57 min at 8 threads
top ECO (nothing to mend)          20:07        1 min
top finish, hand-off               20:12        5 min
top sign-off                       20:42        30 min
own checks                         21:00        18 min
=================================  ===========  ==============================

=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF OPEN    27 passed; clocks open (pending rows);
                           frozen, antenna, rebuilt, levels, faults and
                           record not applicable
tsa_top    SIGNOFF OPEN    28 passed; levels open, since the partition's
                           run says OPEN; frozen, antenna, rebuilt,
                           faults and record not applicable
hand-off   HANDOFF PASS    32 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

The partition's first sign-off failed its clock check on two items of
B31's clock tree (``runs/band_backend.rst``):

::

    fail port_skew/func/SS/core_clk: 0.046247 ns (at most 0.04545), u_output.out_stuff$_SDFF_PN0_/CLK at 0.321, mean 0.2748; 3 of 427 port registers over
    fail slew/func/TT: 84.797 ps (at most 60), u_rotator.g_lane[2].q_plus_high[16]$_DFF_P_/CLK; 1 of 5552 pins over

Commit 4f2fdf1 lists both, with their figures and causes, in
signoff/pending, and the partition's sign-off then said OPEN with nothing
else failing. The top's levels check reads that run and leaves the top
open too. Every other check of both levels passed, the top's electrical
check among them (0 pins over 320 ps). ``signoff run --release`` was not
run, since an open item fails it. This run does not release 1.1.

==============================  =====================  =====================
Figure                          tsa_band (B31)         tsa_top (T26)
==============================  =====================  =====================
setup slack, func SS            +7.0 ps                +91.5 ps
hold slack, func FF             +6.4 ps                +7.3 ps
setup slack, shift SS           +1,958.0 ps            +1,759.3 ps
clock slew at TT, worst pin     84.8 ps (at most 60)   50.2 ps
port register skew at SS        46.2 ps (at most       26.9 ps
                                45.45)
clock latency at SS             274.8 ps               404.7 ps
worst data slew at SS           312.8 ps               270.7 ps, a landing
                                                       buffer input
worst data slew, output port                           200.9 ps, band0_x[47]
worst data slew, partition pin                         155.8 ps,
                                                       u_band0/feed_x[56]
IR drop                         0.181% (share 0.5%)    1.575% (share 2.5%)
power at TT, workload           25.6 mW                138.9 mW
die                             18,268 um²             92,924 um²
                                (at most 18,300)       (at most 93,000)
utilization                     53.6%
placed cells                    45,281                 18,359
synthesized cells               38,681                 10,905
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
bench, RTL and gatesim          68, 76, 2              68, 76, 2
==============================  =====================  =====================

The slews at the ports and partition pins are the worst slew_max over
the top's 409 output ports and the 1,680 pins of the four partitions, in
OpenSTA on sign-off's SS parasitics of T26. The bench row gives
bench_block_cycles, bench_latency_cycles and bench_loop_blocks; gatesim
passed on the final netlist of each level from four starting states.

=================================  ======  ==================================================
Own check                          Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        PASS    func SS: setup +17.7 ps, hold +23.4 ps;
                                           func FF: hold +6.3 ps; shift SS: setup
                                           +1,716.8 ps; shift FF: hold +6.3 ps
physical                           PASS    partition 53.6%, SLVT 5.7%; top SLVT 3.0%,
                                           channels 6.0 um
IR sum                             PASS    1.756% (at most 3%)
mutant proofs                      PASS    72 facts and cases proved (partition 6, 93
                                           and 106, top 11)
hand-off read alone                PASS    12 sessions, port slacks within 0.000 ps of
                                           sign-off
=================================  ======  ==================================================

The budget report of T26 puts the feed of u_band1 (401.8 of 350 ps) and
of u_band3 (408.6 of 350 ps), cfg into u_band1 (414.2 of 360 ps) and
reply_data into u_band0 (208.2 of 200 ps) over their partition budgets;
sign-off and flat timing pass.

B27 and T19 (commit ef10198), release 1.0
-----------------------------------------

The release run. Commit ef10198 holds the flow of d3b751b with
signoff/pending empty (34b5984) and the records of B26 and T18; no file
that a stage or sign-off reads differs from 34b5984. The run started at
17:02:09 and ended at 21:45:46, 3 hours 44 minutes in all, on a replaced machine of 15
cores that ran each stage at about the speed of the machine of B24 and
T14, slower than that of B26 and T18. HANDOFF_RUN named it B27/T19. Its
figures equal those of B26 and T18, and its partition picture is the
same file as B26's, at the same thread counts.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   17:09        6 min
partition tree, global route       17:26        17 min
partition detailed route           18:13        47 min at 8 threads
partition ECO (2 hold buffers,     18:58        45 min
every net routed from its guides)
partition finish, views            19:02        4 min
partition sign-off                 19:19        17 min, beside the top's build
top synthesis to global route      19:11        9 min
top detailed route                 20:05        53 min at 8 threads
top ECO (2 cells of the reset      20:59        55 min
tree upsized, every net routed)
top finish, hand-off               21:04        5 min
top sign-off                       21:33        29 min
own checks                         21:46        13 min
=================================  ===========  ==============================

=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF PASS    28 passed; frozen, antenna, rebuilt, levels,
                           faults and record not applicable
tsa_top    SIGNOFF PASS    29 passed; frozen, antenna, rebuilt, faults
                           and record not applicable
hand-off   HANDOFF PASS    24 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

``--record`` wrote runs/signoff.csv with the same content as the commit
holds (the figures of B26 and of T18's rerun), so the clone stayed
without local changes and the hand-off manifest names commit ef10198
alone.

``signoff run --release`` on the same build, each level with its own
output folder: the partition (out build/signoff/tsa_band_release, 19:19
to 19:36, beside the top's detailed route) gave SIGNOFF PASS with 29
checks passed, record compared and passing; the top (out
build/signoff/tsa_top_release, from 21:33, beside the own checks) gave
SIGNOFF PASS with 30 checks passed, record compared and passing (ended
22:03).

==============================  =====================  =====================
Figure                          tsa_band (B27)         tsa_top (T19)
==============================  =====================  =====================
setup slack, func SS            +14.0 ps               +129.3 ps
hold slack, func FF             +5.6 ps                +6.1 ps
setup slack, shift SS           +1,989.0 ps            +1,730.7 ps
clock slew at TT, worst pin     35.2 ps (at most 60)   56.5 ps
clock latency at SS             267.0 ps               408.6 ps
worst data slew at SS           295.9 ps               190.4 ps
worst data slew at TT           272.9 ps               129.8 ps, a crossing
                                                       buffer input
IR drop                         0.181% (share 0.5%)    1.571% (share 2.5%)
power at TT, workload           25.5 mW                138.6 mW
die                             18,268 um²             92,924 um²
                                (at most 18,300)       (at most 93,000)
utilization                     53.5%
placed cells                    45,046                 18,045
synthesized cells               38,728                 10,905
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
bench, RTL and gatesim          68, 76, 2              68, 76, 2
==============================  =====================  =====================

The bench row gives bench_block_cycles, bench_latency_cycles and
bench_loop_blocks; sign-off's gatesim printed the same three figures on
the final netlist of each level.

=================================  ======  ==================================================
Own check                          Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        PASS    func SS: setup +15.5 ps, hold +20.7 ps;
                                           func FF: hold +4.7 ps; shift SS: setup
                                           +1,647.4 ps; shift FF: hold +4.7 ps
physical                           PASS    partition 53.5%, SLVT 5.5%; top SLVT 3.1%,
                                           channels 6.0 um
IR sum                             PASS    1.752% (at most 3%)
mutant proofs                      PASS    72 facts and cases proved (partition 6, 93
                                           and 106, top 11)
=================================  ======  ==================================================

The flow's final report of T19 has eleven pins over 320 ps of slew at
the ends of the top's long M6 wires (up to 403.9 ps at
``u_band1/feed_x[39]``, and 393.9 ps at the output port ``band2_y[16]``),
which sign-off does not judge (README, open items). Its final budget
report puts cfg into ``u_band1`` (396.0 of 360 ps) and reply_data into
``u_band0`` (218.9 of 200 ps) over their partition budgets, as in T15;
sign-off and flat timing pass.

B26 and T18 (commit d3b751b)
----------------------------

The run started at 09:12:03 and ended at 11:51:24, 2 hours 39 minutes in
all, on a replaced machine of 15 cores that ran each stage faster than
the one of the earlier runs. HANDOFF_RUN named it B26/T18. Its partition
figures equal those of B25 and its top figures those of T17, at the same
thread counts.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   09:16        4 min
partition tree, global route       09:24        8 min
partition detailed route           09:52        28 min at 8 threads
partition ECO (2 hold buffers,     10:17        25 min
every net routed from its guides)
partition finish, views            10:19        2 min
partition sign-off                 10:29        10 min, beside the top's build
top synthesis to global route      10:24        5 min
top detailed route                 10:55        31 min at 8 threads
top ECO (2 cells of the reset      11:27        32 min
tree upsized, every net routed)
top finish, hand-off               11:28        1 min
top sign-off                       11:44        16 min
own checks                         11:51        7 min
=================================  ===========  ==============================

=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF PASS    28 passed; frozen, antenna, rebuilt, levels,
                           faults and record not applicable
tsa_top    SIGNOFF FAIL    28 passed; electrical failed on its pending
                           item alone; frozen, antenna, rebuilt, faults
                           and record not applicable
hand-off   HANDOFF PASS    24 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

Every electrical item of the top passed. The check failed because the
commit still listed T16's slew miss as pending, and nothing failed under
that row:

::

    fail nothing fails under the pending row tsa_top:electrical: remove the row
    pass 0 pins over; worst crossing_buffer650/A 0.1298 ns (at most 0.32)

``signoff run --release`` of the partition, on the same build with its
own output folder, gave SIGNOFF PASS with 29 checks passed, record
compared and passing.

Commit 34b5984 empties signoff/pending and changes nothing else that a
stage or sign-off reads besides that list. The top's sign-off was run
again on this build at that commit, 14:19 to 14:40, with ``--record``
(out build/signoff/tsa_top_rerun): SIGNOFF PASS, 29 checks passed, with
the figures below. ``signoff run --release`` of the top beside it (out
build/signoff/tsa_top_release) gave SIGNOFF PASS with 30 checks passed,
record compared and passing. runs/signoff.csv holds B26 and this rerun.
One ``make signoff`` from an empty build of 34b5984 has not been run, so
release 1.0 is not tagged.

==============================  =====================  =====================
Figure                          tsa_band (B26)         tsa_top (T18)
==============================  =====================  =====================
setup slack, func SS            +14.0 ps               +129.3 ps
hold slack, func FF             +5.6 ps                +6.1 ps
setup slack, shift SS           +1,989.0 ps            +1,730.7 ps
clock slew at TT, worst pin     35.2 ps (at most 60)   56.5 ps
clock latency at SS             267.0 ps               408.6 ps
worst data slew at SS           295.9 ps               190.4 ps; crossings
                                                       129.8 ps
IR drop                         0.181% (share 0.5%)    1.571% (share 2.5%)
power at TT, workload           25.5 mW                138.6 mW
die                             18,268 um²             92,924 um²
                                (at most 18,300)       (at most 93,000)
utilization                     53.5%
placed cells                    45,046                 18,045
synthesized cells               38,728                 10,905
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
==============================  =====================  =====================

=================================  ======  ==================================================
Own check                          Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        PASS    func SS: setup +15.5 ps, hold +20.7 ps;
                                           func FF: hold +4.7 ps; shift met at SS and FF
physical                           PASS    partition 53.5%, SLVT 5.5%; top SLVT 3.1%
IR sum                             PASS    1.752% (at most 3%)
mutant proofs                      PASS    72 facts and cases proved (partition 6, 93
                                           and 106, top 11)
=================================  ======  ==================================================

B24 and T14 (commit 2b75635)
----------------------------

The run started at 22:44:59 and ended at 01:28:50, 2 hours 44 minutes in
all. HANDOFF_RUN named it B24/T14.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   22:51        7 min
partition tree, global route       23:05        14 min
partition detailed route           23:50        45 min at 8 threads
partition ECO (nothing to mend),   23:56        5 min
finish, views
partition sign-off                 00:11        15 min, beside the top's build
top synthesis to global route      00:03        8 min
top detailed route                 00:41        38 min at 8 threads
top ECO (nothing to mend),         00:47        6 min
finish, hand-off
top sign-off                       01:16        29 min
own checks                         01:29        13 min
=================================  ===========  ==============================

=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF PASS    28 passed; frozen, antenna, rebuilt, levels,
                           faults and record not applicable
tsa_top    SIGNOFF FAIL    28 passed; electrical failed; frozen, antenna,
                           rebuilt, faults and record not applicable
hand-off   HANDOFF PASS    24 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

``signoff run --release`` of the partition, on the same build with its own
output folder, gave SIGNOFF PASS with 29 checks. The top's was not run,
since its sign-off failed.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_config._2714_/A2 0.324 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_config._2714_/A2 0.324 ns (at most 0.32)

==============================  =====================  =====================
Figure                          tsa_band (B24)         tsa_top (T14)
==============================  =====================  =====================
setup slack, func SS            +20.7 ps               +133.1 ps
hold slack, func FF             +1.2 ps                +7.1 ps
clock slew at TT, worst pin     32.4 ps (at most 60)   48.7 ps
worst data slew at SS           302.5 ps               324 ps (at most 320)
IR drop                         0.181% (share 0.5%)    1.571% (share 2.5%)
power at TT, workload           25.5 mW                138.5 mW
die                             18,268 um²             92,924 um²
utilization                     53.5%
placed cells                    45,044                 17,899
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
==============================  =====================  =====================

=================================  ======  ==================================================
Own check                          Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        FAIL    func and shift FF: hold -0.4 ps inside u_band2;
                                           SS: setup +21.1 ps, hold +21.3 ps
physical                           PASS    partition 53.5%, channels 6.0 um, M7 reserved
IR sum                             PASS    1.752% (at most 3%)
mutant proofs                      PASS    partition 106 and top 11 proved
=================================  ======  ==================================================

The balance on the partitions' mean register latency (commit 4450157)
closed the bin-input hold of T13: flat timing holds them at +21.3 ps at
SS. Two misses remain, both at thin margins that the ECO passed because
it counted only negative slack as work:

- Flat hold at FF misses by 0.4 ps at ``u_band2``'s table SRAM 3 address
  pin (``addr_in[4]``), where the partition alone has +1.2 ps
  (runs/band_backend.rst, B24 and B25).
- Sign-off's slew limit of 320 ps is passed by 4 ps at one input of the
  configuration unit, at the end of a 202 um response crossing from a far
  partition (runs/top_backend.rst, T14).

Commit 054bb43 makes the ECO count slack under its margins and slews over
the cells' limit as work, and commit 0962b5e ends each response crossing
in a buffer at the near partition's edge. Release 1.0 was not made from
this run.

After B24 and T14 (reruns of its databases)
-------------------------------------------

The two fixes were run from B24's and T14's databases, each in a copy of
that build, and not from an empty build:

- B25 is B24's routed database through the ECO of commit b975e2d (two
  hold buffers, every net routed again in 50 minutes). SIGNOFF PASS with
  28 checks, setup +14.0 ps at SS, hold +5.6 ps at FF; ``signoff run
  --release`` PASS with 29 checks.
- T15 is T14's build from global placement with the crossing hook of
  commit 0962b5e, on B24's views. SIGNOFF PASS with 29 checks, setup
  +132.5 ps at SS, hold +5.5 ps at FF, worst slew 311.3 ps of 320.
- Flat timing of T15 passed all four runs with B24 (hold +0.2 ps at FF)
  and with B25 in its place (hold +4.7 ps at FF, setup +15.1 ps at SS).

The top on B25's views, which the flow at commit b975e2d builds (T16, in
a third copy of the build), routed to 0 violations, and its ECO saw 11
slews over 320 ps on held crossings and changed nothing. Its sign-off
failed on electrical alone, 1.3 ps over at a landing buffer's input:

::

    fail slew/func/SS: 1 pins over; worst crossing_buffer664/A 0.3213 ns (at most 0.32)

Its setup was +133.0 ps at SS and hold +5.3 ps at FF. Its own checks had
not finished when work stopped. The held crossing from the far partition
to the landing buffer is about 180 um, and its end slew lies at 311 to 321
ps from run to run, so it has to become shorter or stronger. Release 1.0
needs that and one run from an empty build of the resulting flow.

B23 and T13 (commit 441c6e8)
----------------------------

The run started at 19:00:17 and ended at 22:13:02, 3 hours 13 minutes in
all.

=================================  ===========  ==============================
Step                               Ended at     Time
=================================  ===========  ==============================
partition synthesis to placement   19:11        11 min
partition tree, global route       19:36        25 min
partition detailed route           20:41        65 min at 8 threads
partition ECO (nothing to mend),   20:47        6 min
finish, views
partition sign-off                 21:01        14 min, beside the top's build
top synthesis to global route      20:55        8 min
top detailed route                 21:29        35 min at 8 threads
top ECO (nothing to mend),         21:35        6 min
finish, hand-off
top sign-off                       22:02        27 min
own checks                         22:13        11 min
=================================  ===========  ==============================


=========  ==============  =============================================
Level      Verdict         Checks
=========  ==============  =============================================
tsa_band   SIGNOFF PASS    28 passed; frozen, antenna, rebuilt, levels,
                           faults and record not applicable
tsa_top    SIGNOFF PASS    29 passed; frozen, antenna, rebuilt, faults
                           and record not applicable
hand-off   HANDOFF PASS    24 files, the partition views the same as those
                           the top was built on
=========  ==============  =============================================

``signoff run --release`` was then run at each level on the same build,
each with its own output folder. The partition gave SIGNOFF PASS with 29
checks passed, record now compared and passing. The top's gave SIGNOFF
FAIL on record alone (29 checks passed): the clone's runs/signoff.csv had
been reset to the committed copy while it ran, so it compared T13's
setup slack (87.8 ps) with T12's recorded 111.7 ps. It was not run again
on T13.

Figures of the two sign-off runs:

==============================  =====================  =====================
Figure                          tsa_band (B23)         tsa_top (T13)
==============================  =====================  =====================
setup slack, func SS            +20.7 ps               +87.8 ps
hold slack, func FF             +1.2 ps                +7.3 ps
setup slack, shift SS           +1,993.6 ps            +1,711.5 ps
clock slew at TT, worst pin     32.4 ps (at most 60)   48.2 ps
IR drop                         0.181% (share 0.5%)    1.571% (share 2.5%)
power at TT, workload           25.5 mW                138.6 mW
die                             18,268 um²             92,924 um²
                                (at most 18,300)       (at most 93,000)
utilization                     53.5%
placed cells                    45,044                 18,188
synthesized cells               38,728                 10,905
DRC                             0                      0
line and branch coverage        98.7%, 98.9%           99.0%, 99.2%
mutants, all and control        96.7%, 90%             93.3%, 95%
==============================  =====================  =====================

The bench printed ``FIGURE latency_cycles 76``, ``FIGURE block_cycles 68``
and ``FIGURE loop_blocks 2`` on the RTL and, in gatesim, on the final
netlists of both levels (the workload test from four starting states at
each level).


=================================  ======  ==================================================
Check                              Result  Figures
=================================  ======  ==================================================
scan shift, partition              PASS    4 chains, 5,552 flops
scan shift, top                    PASS    8 chains, 24,352 flops
four-state reset, RTL              PASS    3,774 cycles, no control output unknown
four-state reset, netlists         PASS    the same on both synthesized netlists
64x256                             PASS    none in 6 netlists
flat timing                        FAIL    hold -7.2 ps at SS and -7.5 ps at FF, both modes
physical                           PASS    partition 53.5%, SLVT 5.5% and 3.1% of cells,
                                           channels 6.0 um, no wire on the free M7 tracks
IR sum                             PASS    1.752% (at most 3%)
mutant proofs                      PASS    partition 106 and top 11 proved
=================================  ======  ==================================================

Flat timing failed hold at the top's bin inputs, as follows.

Setup passes everywhere (func SS +21.3 ps, inside ``u_band2``). Hold
fails in all four runs at the top's input registers: the worst is
``bin_y[215]`` into ``u_input.word_y[215]`` at -7.5 ps at FF (-192.8 ps in
all), and ``bin_valid`` into ``u_input.word_write`` at -7.2 ps at SS.

::

    FLAT STA FAIL (func SS: setup WNS 21.3 ps TNS 0.0 ps, hold WNS -7.2 ps TNS -7.3 ps, ...)
    FLAT STA FAIL (func FF: setup WNS 293.8 ps TNS 0.0 ps, hold WNS -7.5 ps TNS -192.8 ps, ...)

The top's sign-off times the same inputs at +7.3 ps. The two differ in
the clock edge that the ports count from. The SDC places it at the mean
clock arrival of the block's registers. With the partitions as timing
views, that mean covers only the top's own registers (475.3 ps at SS,
285.3 ps at FF). Flat, it covers all 24,404 registers, most of them in the
partitions, and falls at 398.1 ps and 251.9 ps. The inputs are therefore
launched 77 ps (SS) and 33 ps (FF) earlier against the top's registers
than in the sign-off.

The top's tree places its registers TOP_CLOCK_LEAD (50 ps) ahead of the
partitions' registers, taking the partitions' latency as the views'
max_clock_tree_path, which is that of the latest register (314.6 ps at
SS; min_clock_tree_path is 210.5 ps). Two things moved the partitions'
registers early:

- the balance counts from the latest register, and the mean register of
  a partition is about 80 ps earlier;
- the partition branch of the tree (clk pin to four partition clock pins,
  long wires in the channels on M2 to M5) was 43 to 52 ps faster after
  routing than the tree stage's estimate (clock pins at 208 ps against
  157 to 165 ps extracted). In T12 the same branch came out 4 to 26 ps
  faster.

The partitions' flat registers then sit 77 ps before the top's at SS,
where T12's sat about 35 ps before (flat hold +27.4 ps at SS, +4.8 ps at
FF). The same shift shows in the top's budget report: at the final stage
three port classes are over their partition budgets (cfg into
``u_band1`` 395.3 of 360 ps, feed into ``u_band3`` 368.3 of 350 ps, reply
into ``u_band0`` 205.0 of 200 ps), all inside them at global route. The
partition's own slack at those inputs (62.7, 140.8 and 270.9 ps at SS)
covers the excess, and flat setup passes.

The fix is the top's tree balance: count from the partitions' mean
register latency, which the partition's views have to carry, and keep
the partition branch's long wires short enough that their estimate holds.
It was not made in this pass, so no release was made from this run.
