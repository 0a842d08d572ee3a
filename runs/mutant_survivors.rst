Mutant survivors of the function runs
=====================================

The mutant draws of ``signoff run --only mutants`` at commit ea137e5 leave
four survivors that sign-off's own proof does not replace. The partition's
draw reaches 96.7% of all modules (93.3% by its own bench alone) and 90% of
the control draw, and the top's reaches 93.3% and 95%.

::

  survivor 6 (all): rtl/tsa_band_tables.sv:168: u_tables.g_fold[3].cos_part[5] stuck at 1 in '-cos_part',
      in the logic of u_tables.g_fold[3].lane_cos (Yosys's $neg, pin A, bit 5 of 10)
  survivor 93 (control): rtl/tsa_band_tables.sv:97: the value after 'if (!rst_n) begin' stuck at 1,
      in the logic of u_tables.access_valid
  survivor 23 (all): rtl/tsa_band_loop.sv:334: u_band2.u_loop.result_wrap[10] inverted (Yosys's $dff, pin Q, bit 1 of 9)
  survivor 106 (control): rtl/tsa_clock_gate.sv:13: '~rst_n' stuck at 0, in the logic of
      u_band2.u_detector.g_entry[8].u_lower_gate.gated_clk

The first two come from the partition's draw and the last two from the
top's. None of them changes an output for any input sequence from reset,
so no test was added for them. The partition's two are proved by
``scripts/mutant_equiv.py`` for every input sequence in which reset is
asserted only at the start. The top's two are equivalent by reasoning,
given below with the others. Sign-off does not read the project's proofs, so it still
counts all four as survivors, and both draws pass their bars with them.

=========  =====================================  =============================================
Survivor   Result                                 Basis
=========  =====================================  =============================================
6          PROVED, reset only at the start        the tables in a harness, with a fact of the
                                                  band buffer and one of the phase generator
93         PROVED, reset only at the start        the tables in a harness, with a fact of the
                                                  band buffer
23         reasoning only                         not attempted as a proof
106        reasoning only                         not attempted as a proof
=========  =====================================  =============================================

Partition 6
-----------

The mutant changes the fold of quadrant 2, which no bin reaches. The
phase accumulator of bin k holds ``tau_p (k - 64)``, where ``|tau_p|`` is
at most 98,304 (a 17-bit delay plus a 16-bit skew) and ``|k - 64|`` at most
64. Its magnitude therefore stays below 6,291,457, which is less than 2^23,
and bits [24:23] are always 00 or 11. A quadrant of 1 or 2 can only be
loaded into the coefficient registers during a long reset, when the
accumulators advance by their last step in every cycle. Those registers
are loaded again before any bin uses them, as described for mutant 93.

Partition 93
------------

With access_valid set by reset, the tables take one extra read data word
at the first edge after reset and one extra coefficient load at the
second. The rotator's first stage takes coefficients only at edges with
gain_valid high, and each such edge comes one edge after the load from
the read that belongs to the same bins. After reset no read starts
before a slot has started, so the extra coefficients are replaced before
they are used.

Top 23
------

The Q output of the 9-bit register of half 1's wrap count also feeds its
hold multiplexer, so the inverted bit flips at every state write of half
0. Every slot writes the loop state once, empty and held slots included.
The halves alternate, and the first slot after reset is half 0. Each read
of half 1's count (at power_done) therefore follows exactly one write of
half 0 since the last write of half 1, and returns the true value. The
top feeds its partitions whole blocks only, so the halves always
alternate. A run with every loop on at coarse delay 1 from reset and a
pair spacing of 64, built against sign-off's mutated netlist, passed with
mutant 23 on, as this predicts.

Top 106
-------

Without ``~rst_n`` in its enable, lower entry 8 of band 2 keeps its old
value through a reset, where the original takes the rotated word of each
reset cycle. An entry is read only when the sequencer takes its pair. That
needs the pair's pair_ready bit, which reset clears and the write of the
pair's upper bin sets. The lower bin is written at the same or an earlier
word of the same slot, because ``U = L + s`` with s not negative and U at
most 127. A lower entry that is taken has therefore always been written
since reset.

One more path exists, which a proof would have to cover. The operand
registers also load in the first cycle of a reset, from the pair that the
sequencer points at. After a detector count of 8 it points at pair 8,
whose entry may not have been written since the reset before, so the two
copies' error sums can differ after a second reset. The sums are cleared
at slot age 12 of the next slot, before its sum_done, and the loop's own
registers that take them in reset are loaded again at the next sum_done,
so no output changes.

Proofs
------

``scripts/mutant_equiv.py`` matches the original and the mutant of one
module, either alone or in a harness among its neighbours (a file in
tests/cases whose copy instantiates the mutant). A case holds only when
the first N cycles from zeros and the induction step over N cycles both
pass, together with any invariants of the original. Its facts are proved
first:

- A fact is a property of another module's ports, with registers of its
  own where it needs history, proved on that module from zeros, by
  induction or by abc pdr (through sby).
- A case that names a fact assumes it on the harness's signals of the same
  names. It must also make every assumption under which the fact was
  proved, or the script prints NOT PROVED.
- An SRAM wrapper is cut from the proof. Its pins become ports of both
  copies, so the copies share its read data, and its address, data and
  enables are matched like any other signal. Read data is therefore shared
  only while both copies drive the same pins.

A time-out, a failed induction or a tool error prints NOT PROVED. The
whole check (``make check-mutant-equiv``) takes about 2 minutes.

===========================  ================  ==========  ===============================================
Fact                         Module            Method      Statement
===========================  ================  ==========  ===============================================
buffer:gain_after_read       tsa_band_buffer   induction   gain_valid is high only three edges after
                                                           read_valid, with no reset between
buffer:reads_after_load      tsa_band_buffer   abc pdr     with reset only at the start, no slot starts
                                                           in reset, and each read_valid follows a load
                                                           of the phase accumulators by at most 63
                                                           advances
phase:range                  tsa_band_phase    induction   before the first load the accumulators and
                                                           step are 0, the step is twice a tau between
                                                           -98,304 and 98,304, and acc_odd is acc_even
                                                           plus half the step
phase:advance_0 to 63        tsa_band_phase    induction   after n advances acc_even is step (n - 32),
                                                           each fact assuming the one before
phase:quarter_turn           tsa_band_phase    induction   lane 3 is in quadrant 0 or 3 at every
                                                           read_valid and in reset
===========================  ================  ==========  ===============================================

Mutant 93 is proved with the tables in a harness that shows the
coefficients as the rotator reads them. The rotator's product registers
are the only readers of coef_cos, coef_plus and coef_minus, and they load
only while gain_valid is high or reset is asserted, so the harness
compares the coefficients in those cycles and 0 in the others. It assumes
buffer:gain_after_read, scan_en low and a reset asserted only at the
start, and proves in 5 cycles. A harness that held the whole rotator did
not finish the first cycles from zeros in 1,800 s, because the two copies'
multipliers see different coefficients in idle cycles. A match of the
rotator against a copy that reads its coefficients only in those cycles
was stopped after 10 minutes in its induction step, so that the rotator
reads them only then rests on its RTL, where coef_cos, coef_plus and
coef_minus feed only the registers behind u_product_gate.

The proofs do not cover a second reset. With one allowed, the first
cycles from zeros of 93 fail (a bad case of the check): a reset asserted again
before the first read after the previous one loads the rotator's product
registers from coefficients that still differ, and while reset lasts the
values move on through the rotator into the detector, which loads in every
reset cycle. Every register on that path loads again at its own valid bit
before any output or loop update uses it, but a proof of that needs the
detector and the loop in the harness.

Mutant 6 uses the same harness and assumptions, and also
phase:quarter_turn, which the phase facts build up from
buffer:reads_after_load. The count of advances since the last load is a
register of that buffer fact, so the phase facts read it too. Each
phase:advance fact states the accumulator for one count as a sum of at
most three shifted steps, and assumes the fact for the count before, so
that every induction is one step of one adder. The 64 facts and the list
that phase:quarter_turn assumes are generated by ``scripts/gen_phase_facts.py``
into the case file. Stated at once, for all
counts, the same invariants did not finish their induction step in 7 to
15 minutes, whether written as a product, as shift-and-add terms or as a
chain of additions, in ``sat`` or in yices and z3 through sby. Without
phase:quarter_turn the case fails (a bad case of the check), since
quadrant 2 then reaches the changed fold.

The top's two were not attempted as proofs. Mutant 23 needs the top's
whole blocks as a fact, carried through the band buffer, rotator and
detector to the loop's inputs, where the halves alternate at the state
writes and each read at power_done follows one write of the other half.
Mutant 106 needs the detector and the loop together, with an induction
that lets the two copies' error pipelines differ only while no sum_done
can take them. The matched-signal induction of the script cannot state
that.

Checks
------

Monitors were added to a patched copy of the partition, because the bench
may not reach inside the design. Over all 12 bench runs and all four
bands they found no coefficient load of quadrant 1 or 2, no edge with
gain_valid high that did not follow a coefficient load, no pair taken
whose lower entry was not written since reset, and no read of half 1's
wrap count that did not follow a write of half 0.
