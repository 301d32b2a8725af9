Mutants
=======

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20
more in control logic at each level; the bars are 85% and 70% caught.

Slice
-----

The first run on commit c4a08d3 passed both bars (27 of 30, 19 of 20) and
left four survivors. One was answered with a better test: the memory fault
run now injects into a source, an accumulation and a normalization bank of
three slices (``+mbist_fault=g_slice[0].u_slice.u_sb2,g_slice[3].u_slice.u_ab1,g_slice[5].u_slice.u_nb3``)
and expects exactly map bits 2, 41 and 71, which catches the mutant that
disabled the accumulation-bank compare. After that run the slice check gave 28
of 30 and 19 of 20. The other three were studied and found to change no port
behaviour; they stay as survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``gse_drain.sv:48``, ``credits[1]`` stuck at 0 in ``credits != 0``
     - The top sends the first credit with the grant, and the slice spends a
       credit in every cycle that it holds one, so its count never exceeds 1.
       A monitor in a scratch copy never saw 2.
   * - ``gse_regfile_64x64.sv:12``, read enable of AB3 stuck at 1
     - Every user of the read word reads it only in the cycle after it
       asserted the enable; an always-on enable changes only power.
   * - ``gse_slice_input.sv:604``, ``!fetch_valid`` stuck at 1 in
       ``proc_done``
     - The other terms of ``proc_done`` already exclude the cycles in which
       ``fetch_valid`` is high; a monitor never saw a difference.

The slice check was run again on the work tree of 2222d05 with the top's
bench changes below (``build/helper_mut2/slice``, 3 threads, 198 s for the
mutants). It gave the same 28 of 30 and 19 of 20, with the same three
survivors, and passed both bars.

Top
---

The top's draw has not moved since commit c4a08d3. Every run of the mutants
check gives the same 23 of 30 over all modules:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control
   * - c4a08d3
     - first top bench
     - 23 of 30
     - 17 of 20
   * - after b4c2a8a (``build/mutants2/top``, 6 threads)
     - ``same_entry``, ``malformed`` and the fault run sharpened
     - 23 of 30
     - 18 of 20
   * - 2222d05 with the bench below, ``--only bench,mutants``
       (``build/helper_mut2/top``, 3 threads, 851 s)
     - ``tile_gap_sweep`` rewritten
     - 23 of 30 (76.7%)
     - 18 of 20
   * - the same, ``make check-function-top``
       (``build/helper_mut2/signoff/gse.function``, 830 s)
     - lock, design, bench and coverage pass
     - 23 of 30
     - 18 of 20
   * - abac8d2, ``--only bench,mutants`` (``build/mut_top_base``, 3
       threads, 904 s)
     - unchanged
     - 23 of 30 (76.7%)
     - 18 of 20
   * - abac8d2 with ``make check-rtl-rules`` beside the bench,
       ``--only lock,design,bench,coverage,mutants`` (``build/fn_top``, 3
       threads, 929 s for the mutants)
     - unchanged; lock, design, bench and coverage pass
     - 23 of 30 (76.7%)
     - 18 of 20

In the last run the survivors over all modules are 4, 7, 10, 13, 23, 24 and
25, and in control logic 96 (``sb_enable`` of slice 4 stuck on) and 104
(reset of one lane's ``write_valid`` in slice 1). Mutant 106
(``start_tile`` inverted in the reset of ``read_groups`` of slice 5), a
survivor of the runs before, is now caught by ``malformed``. The rule checks
below run apart from the sign-off bench, which is unchanged. Its check took
140 s and 120 s in the last two runs, of which 8.1 s and 6.0 s were
simulation. The bar over all modules (26 of 30) is still missed and stays
in signoff/pending.

Seeds and scratch copies
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off starts every bench run with ``+verilator+seed+1`` and every mutant
run with ``+verilator+seed+1 +verilator+rand+reset+1 +signoff_mutant=N``, on
Verilator 5.046 (the ``.cmd`` files beside the logs). ``make bench`` started
the same binary without a seed. Verilator then draws its own seed, which on
this machine is the same in every run but gives another ``$urandom``
sequence, so ``make bench`` drove other traffic than sign-off. That did not
explain why the rounding mutants survived. The tool's own mutants, run from
the mutant bench of a sign-off run, pass ``same_entry`` under every seed, and
the old scratch copies fail it under sign-off's seed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Seeds
     - ``same_entry``
   * - tool's mutants 4, 7 and 13 (``+signoff_mutant=N``)
     - 1, 2, 3, 7 and none
     - BENCH PASS in all 15 runs
   * - old scratch copy of 4 (all seven check digits of channel 0)
     - 1, 2 and none
     - BENCH FAIL, 18, 19 and 17 errors
   * - old scratch copy of 7 (``{total[12:1], 1'b0}``)
     - 1, 2 and none
     - BENCH FAIL, stopped after 20 errors

The copies held larger changes than the tool's mutants. The copy of 7 took
bits of ``total`` that lie outside its range ``[21:9]``, and the copy of 4
changed digit 6, whose completing one at bit 12 then added 4096 to the
remainder. The tool mutates one digit (digit 1) and one register bit. An
earlier change that seeded ``$urandom`` from a ``+seed`` plusarg inside the
bench was dropped: it fixed nothing, and it would have overridden the
reseeding that sign-off's gate-level runs apply. ``make bench`` now passes
``+verilator+seed+1``. Its logs of ``same_entry``, ``malformed``, ``resets``
and ``config`` then match sign-off's runs line for line, apart from
sign-off's own probe lines (``build/helper_mut2/tb/logs``), and all 12 runs
pass in 4.8 s.

Start of a tile after a drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 106 shows only when a splat tile's first beat reaches the head of the
beat buffer in the cycle after ``drain_done`` with no second tile waiting.
The old ``tile_gap_sweep`` fed all slices at once, and in slice 5 no first
beat met that cycle. The sweep now serves one slice at a time with the
fabric otherwise idle, so the delay from an output beat to the end of its
drain is the same for every tile. It sends 40 short splat tiles, each offered 0 to 39 cycles
after beat 24 of the previous output tile, and a watchdog fails the run if
beat 24 does not appear within 4000 cycles. ``malformed`` then takes 51 us
of simulated time instead of 26 us, and 0.7 s of run time.

Normalizer equivalence check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-norm-equiv`` runs ``checks/norm_equiv.py`` on the patches
``tests/cases/norm_check_digit1.patch`` (mutant 4),
``norm_reciprocal_bit0.patch`` (7) and ``norm_estimate_carry.patch`` (13),
which repeat the tool's mutations (mutant 4 changes the sign term of digit
1 only, whose code is estimate bits 8:6; 7 holds bit 0 of the registered
reciprocal at 0; 13 drops bit 0 of row 0 from the first carry of channel
1's estimate tree). The check reads
``gse_norm_pixel`` and the patched copy with every pipeline register as a
wire. This is exact because every path from the sum and the weight to a
pixel bit passes 6 registers in both designs, which the check verifies on
the netlists. With C the aligned channel sum, W the weight sum with its
leading one at bit 22 and e the quotient estimate, it then proves:

.. list-table::
   :header-rows: 1

   * - Step
     - Method
     - Statement
   * - 1
     - ABC ``iprove``, any weight sum
     - With the estimates cut out and shared, both designs give equal
       pixels and equal first-stage values (mantissa, aligned sums,
       alignment overflow, hole flag). The estimates reach the pixels
       (a control that must be disproved)
   * - 2
     - ABC ``iprove``, any weight sum
     - A sample, bad or hole pixel, and a channel that overflows in
       alignment, does not depend on its estimate
   * - 3
     - ABC ``iprove``, unchanged design
     - With sum and carry of the remainder tree cut out, a channel is 1023
       for e of 1023 or more, else e plus 1 where sum + carry is not
       negative in 25 bits
   * - 4
     - ABC ``iprove``, ``gse_carry_save`` at 25 bits
     - Each group of three rows keeps its sum through each level, so sum
       + carry equals the sum of the nine rows
   * - 5
     - exhaustive, unchanged design
     - The nine check rows sum to 8192 C - (2e + 1) W modulo 2^25: row 6
       alone reads C and adds 8192 C, and the others were summed for all
       2^10 estimates and 2^22 mantissas (12,884,901,888 points)
   * - 6
     - exhaustive, both designs
     - The estimate for every one of the 2^26 pairs of sum bits 20:8 and
       mantissa bits 21:9, in each channel
   * - 7
     - exact arithmetic
     - For each pair where the estimates differ, both channel values over
       all 2^17 completions (sum bits 7:0, mantissa bits 8:0). The
       remainder rises with C and falls with W, so its extremes lie at two
       corners of the completions

Steps 3 to 5 make the channel an exact function of e, C and W, and step 1
carries it to the patched design. Equal first stages let the leading-one
model stand for every weight sum, because every aligned sum and mantissa
without alignment overflow is one of its inputs. An undecided proof, a
step that cannot finish within its time (120 s for each proof, 300 s for
the sweep) or a tool that stops is a failure. On the work tree of 2222d05
(``build/helper_mut2/norm_equiv``, 3 threads, 3.8 minutes for the three):

.. list-table::
   :header-rows: 1

   * - Patch
     - Pairs with other estimates
     - Result
   * - 4, ``norm_check_digit1``
     - 0 of 3 x 2^26
     - NORM EQUIV PASS
   * - 7, ``norm_reciprocal_bit0``
     - 12,572,505: 5,264,484 clamp in both, 7,308,021 give one value
       over all completions in both
     - NORM EQUIV PASS
   * - 13, ``norm_estimate_carry``
     - 187,343: 46,365 clamp in both, 140,978 give one value in both
     - NORM EQUIV PASS
   * - reciprocal lowered by 4, ``norm_reciprocal_bit2``
     - 50,113,914, of which 1,106,397 differ
     - NORM EQUIV FAIL, first mismatch at aligned sum 0x0f92ff and
       mantissa 0x000200 (estimates 996 and 995, channel 997 and 996)
   * - sign terms dropped from every check digit, ``norm_check_digits_all``
     - not reached
     - NORM EQUIV FAIL, step 1 is disproved

``make check-norm-equiv-fault`` runs the last two and passes only when both
fail for those reasons. Steps 3 to 5 were also seen to fail on scratch
copies whose unchanged design was damaged
(``build/helper_mut2/scratch/gold_*``): step 3 with the remainder's sign
used the wrong way round, step 4 with one majority term dropped from the
tree's last carry, and step 5 with the completing one of check digit 1
dropped. Mutants 4, 7 and 13 are therefore equivalent at the ports.

An earlier form of the check compared the pixels of every completion by
gate-level simulation. It proved 4 and 13 (24,555,421,696 completions for
13 in 211 s) but would have needed about 13,600 s for 7. A scratch run of
the division formula alone on the same estimates
(``build/helper_mut2/scratch/norm_model.c``) had already found no pair of 7
outside the range that the check stage corrects.

Other survivors
~~~~~~~~~~~~~~~

Each was traced through the RTL, and its claim was put as assertions into a
scratch copy of the RTL (``build/helper_mut2/scratch/assert``, the work
tree's bench). All 12 bench runs passed there under four settings: seed 1,
seed 1 with all registers starting at ones, and seeds 2 and 3 with random
starts (48 runs, no assertion failed). The assertions start once each
module has seen its reset, as sign-off's gate-level runs judge nothing
before it.

Two of the four breach a design rule without changing a port, and two are
equivalent at the ports and keep every rule that the design must keep:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Check that sees it
   * - 10, clock of ``u_egress`` stream 0 entry 3 quarter 1 gate inverted
     - The gate's latch then opens while ``clk`` is high and its output
       rises at the falling edge, so the quarter captures half a cycle
       before the unchanged design, with the same data and enable. A
       quarter is never written in the cycle in which its entry is popped
       (scratch assertion: no entry is written in the cycle in which it is
       popped, both streams), so only ``m_axis_tdata`` while
       ``m_axis_tvalid`` is low can differ, and the interface leaves it free
     - The clock-gate rule: the gated clock is high while ``clk`` is low.
       ``make check-rtl-rules`` reports it, not the sign-off bench (below)
   * - 23, ``!ack`` stuck at 1 in the strobe of ``u_config_receive``
     - The extra strobes fall while the request is still seen high. The
       ring node's sender holds ``cfg_data`` from raising the request until
       it sees the acknowledge, and a ring reset first drops ``fresh``, so
       every extra strobe loads the value already held (scratch assertion:
       15,818 such cycles)
     - None can. The sender's side of the rule is checked by
       ``make check-rtl-rules`` and holds, and with it the mutant is equivalent
       at the ports
   * - 24, ``accumulate_rst_n`` of slice 1 stuck at 1
     - The lane pipeline is four registers deep behind inputs that are
       reset with it, and ``clear_active`` holds the bank ports from the
       second reset cycle until 64 cycles after release, so the pipeline
       empties into ports that the clear overwrites (scratch assertion over
       1,224 resets). The lanes' valid registers are 0 from the fifth reset
       cycle on, so the reset rule (every register that reset clears holds
       its reset value once reset has lasted its minimum of 16 cycles) holds
       in the mutant too
     - None can. Only the lanes' own registers differ, in the first four
       cycles of a reset, and no port, memory pin or rule sees them
   * - 25, ``!req`` stuck at 1 in the launch of ``u_status_send``
     - The status register reloads while the request is high (a counter saw
       513,524 extra launch cycles, 9,342 of them with changed status), so
       the ring copy is up to the handshake's length fresher. The interface
       bounds the status copies at 16 ring cycles behind the core, which
       both designs meet
     - The bundled-data rule: the data changes while the request waits for
       its acknowledge, and in silicon the ring node can capture it torn.
       ``make check-rtl-rules`` reports it, not the sign-off bench (below)

Rule checks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-rtl-rules`` builds the bench with two checkers bound into the RTL
(tb/rules) and runs its 12 runs:

* Every clock gate cell (ICGx1, in each Vt that the hold ECO may swap in):
  the gated clock rises only while ``clk`` is high and falls only while it
  is low. Every gate of the design is on ``clk``.
* Both four-phase senders (``gse_handshake_send``): the request rises only
  while the acknowledge is low and stays high until the acknowledge is seen,
  and the data does not change in between, through the sender's own reset
  (the checker's earlier form, in the runs below, checked the data alone and
  only outside reset).

A run passes when the bench passes, no rule is breached, and the checkers
have counted their gates and both handshakes at work, so that a bind that
matches nothing fails. On the work tree (``build/rtl_rules``, 3 threads) every
run passes, with 72 gates and 2 handshakes in each, 33,602 to 1,192,015
gated edges and 57 to 2,096 transfers a run and no breach. The C++ is built
at -O0, which took 52 s against about five minutes at -O1, and the runs
took 49 s (102 s for the target).

``make check-rtl-rules-fault`` applies ``tests/cases/rules_gate_clock.patch``
(mutant 10's inversion at that one gate) and
``rules_status_launch.patch`` (mutant 25's launch without the request term,
in the module that both senders share) to a copy of the RTL and runs
``malformed`` (62 s). Both breaches are reported, while the bench itself
passes::

  BENCH FAIL 0.889 ns gse_tb.dut.u_egress.g_stream[0].g_entry[3].g_quarter[1].u_gate.u_icg.u_clock_gate_check: gated clock rose while clk was low
  BENCH FAIL 157.780 ns gse_tb.dut.u_status_send.u_bundled_data_check: data changed while the request waited for its acknowledge
  BENCH PASS
  RULES breaches 2731

The checks stay out of the sign-off bench for two reasons. First, that
bench may not reach inside the design, and sign-off's design check fails on
a bind. With the checkers added to the bench in designs/gse.json
(``build/chk_bench``, then removed)::

  FAIL  design       13 of 14 items passed, 7 s
          fail bench/inside: 4 places where the bench reaches inside the design: tb/gse_clock_gate_check.sv:29 bind ICGx1_ASAP7_75t_R, [...] tb/gse_bundled_data_check.sv:36 bind gse_handshake_send

Second, the mutant runs simulate another netlist. Sign-off reads the RTL with
Yosys without its assertions, flattens it and writes one module ``gse`` in
which only the clock gate cells and the memories keep their instances, and
most internal nets, every net of both handshakes among them, are renamed
(``build/mut_top_base/mutants/mutated.v``).
A scratch build of that mutant bench with the checkers added
(``build/scratch/tool_m10``, ``frame_select``) shows both sides. The gate
check fails the tool's own mutant 10 at 0.444 ns and finds no breach with
no mutant on, but no handshake is left to bind to (``RULES handshakes 0``).
So a check in the sign-off bench could count 10 only by binding into a cell,
which the design check forbids, and 25 not at all. Assertions written into
the RTL would be dropped from the mutant netlist in the same way.

The tool's proof budget and a port check at the falling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more attempts, on the work tree of 481cbb2:

* ``patience = 60`` in a scratch copy of ``signoff/gse.toml`` in place of 4
  (``/var/cache/mutpat``, ``--only mutants -j 3``, 916 s). The result was the
  same 23 of 30 and 18 of 20, "0 others proved equivalent". The command lines
  of the tool's proofs (``mutants/proofs/proofN.log.cmd``) carry
  ``prlimit --cpu=20`` for the equivalence proof and ``--cpu=49`` for the
  "set aside" analysis in both runs, at patience 4 and at 60, so the setting
  that the tool's help says multiplies every tool's time-out does not reach
  these proofs. The logs of proofs 4, 7, 13, 23 and 24 are empty in both
  runs: each was stopped at its limit on the whole flattened top.
* A bench check that the outputs of the core clock's domain do not change
  between a falling edge of ``clk`` and a quarter period later, since they
  come from rising-edge registers. With mutant 10's inversion applied to a
  copy of the RTL (``tests/cases/rules_gate_clock.patch``) all 12 runs still
  passed. The quarter that the inverted gate clocks does capture half a
  cycle early, but ``m_axis_tdata`` comes from the ``primary`` register of
  the egress skid, which loads at rising edges of ``clk``; while
  ``m_axis_tvalid`` is low it loads the head entry in every cycle, so the
  mutant shows only as stale data one cycle fresher while no beat is valid,
  which the interface leaves free. The check caught nothing and was not kept.

The tool's proof again, under signoff 1.6d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of the top was run again on 96f3925 under signoff 1.6d
(``signoff run signoff/gse.toml --only mutants -j 3 --out
/var/cache/mut16``, nice 5, 985 s, beside a 12-thread detailed route). The
draw is the same 30 and 20, and the result is the same: 23 of 30 (76.7%)
and 18 of 20, "0 others proved equivalent", with survivors 4, 7, 10, 13,
23, 24 and 25 over all modules and 96 and 104 in control logic. The
command lines of the proofs (``mutants/proofs/proofN.log.cmd``) still carry
``prlimit --cpu=20``, so the ``tool:`` row stands unchanged.

Once more on 94e47da (``signoff run
signoff/gse.toml --only mutants -j 3 --out /var/cache/mut_1228``, nice 5,
886 s, beside a clean-clone CI run): each mutant's verdict as in the
sign-off of the build of 12c9e44 (``mutants.csv``; only the run that caught
some first differs), 23 of 30 and 18 of 20, "0 others proved equivalent",
the same nine survivors, every proof's
command line with ``prlimit --cpu=20``, and the logs of proofs 4, 7, 13, 23
and 24 empty.

Open
~~~~

* The top's draw stays at 23 of 30. Mutants 4, 7 and 13 are proved
  equivalent by the normalizer check, and 23 and 24 are equivalent at the
  ports and keep every rule checked here. Mutants 10 and 25 breach the
  clock-gate and bundled-data rules, which ``make check-rtl-rules`` reports on
  the RTL, but the sign-off bench sees only the ports, where neither shows.
  The tool replaces a mutant only on its own proof, which runs under a
  fixed 20 s CPU limit on the full top whatever the patience and decides
  none of them, so no test can bring the draw to the bar of 26. The pending
  row is therefore a ``tool:`` row; ``make check-norm-equiv`` (4, 7 and 13)
  and ``make check-rtl-rules`` (10 and 25) stand in for the proof.
* Control survivors 96 and 104 were not studied here.
