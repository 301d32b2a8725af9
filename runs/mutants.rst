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

Top
---

On commit c4a08d3 the top caught 23 of 30 over all modules (76.7%, against
85%) and 17 of 20 control mutants. The bench was then sharpened (commit
after b4c2a8a): ``same_entry`` adds splat tiles whose pixels lie either side
of the division's rounding steps at two thresholds, ``malformed`` sends short
bad tiles back to back after each drain, and the fault run also injects into
slice 2's AB2. The next run (``build/mutants2/top``, 560 s at 6 threads)
caught 23 of 30 and 18 of 20; the miss stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Survivor
     - State
   * - 4 ``gse_norm_pixel.sv:32`` (check digit sign)
     - Equivalent. The tool mutates one digit, digit 1 of the check
       multiplier, whose code is estimate bits 8:6. Its sign flag then rises
       for code 000, which gives a negative zero: the inverted row
       (2^25 - 4 in the 25 kept bits) plus the completing one at bit 2 sums
       to 0 modulo 2^25
   * - 7 ``gse_reciprocal.sv:98`` (reciprocal bit 0 stuck at 0)
     - Equivalent at the normalizer's output. A lower reciprocal can only
       lower the estimate, and no input takes the estimate two below the
       quotient
   * - 13 ``gse_carry_save.sv:16`` (estimate tree)
     - Equivalent at the normalizer's output, as for 7. The lost carry is
       worth 1/32 of a quotient step
   * - 10 clock of an egress buffer quarter's gate inverted
     - A quarter is written many cycles after its last read, so capturing
       half a cycle early changes no output in zero-delay simulation
   * - 23 configuration receive strobe, 25 status send launch
     - Extra strobes reload the same held data; the status is only fresher,
       and the interface bounds its lag only as "a few ring cycles"
   * - 24, 106 accumulation resets of slice 1
     - The pipeline empties within 4 of the 16 reset cycles and the 64-cycle
       clear after release overwrites every entry
   * - 97 source bank enable always on
     - Extra reads write nothing and no user takes their data
   * - 107 ``gse_slice_input.sv:528`` ``start_tile`` inverted
     - Not caught; the back-to-back sweep in ``malformed`` may send fewer
       tiles than intended and is to be checked first
   * - 98 ``ab_in_range`` stuck at 0 in slice 2
     - Caught by the extended fault run

Scratch copies of 4 and 7
~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch copies that failed ``same_entry`` did not hold the tool's
mutations:

* Mutant 7. The copy wrote ``{total[12:1], 1'b0}``, but ``total`` is declared
  ``[21:9]``, so bits 8:1 of that select lie outside the vector and the
  reciprocal was mostly lost. The tool's mutant holds bit 0 of
  ``{total[21:10], total[9]}`` at 0 (``_07160_[0] & ~on[7]`` in
  ``mutated.v``), a change of one unit in 4096 to 8192.
* Mutant 4. The copy changed ``booth_code`` for all seven digits of channel
  0. Digit 6 always has code 000, and its row is replaced by the low sum
  bits, so its completing one at bit 12 survived alone and added 4096 to the
  remainder. The tool's mutant is the single ``||`` of digit 1
  (``_12651_ = _18814_ | on[4]``, fed by estimate bits 8:6).

Normalizer sweep
~~~~~~~~~~~~~~~~

A harness (``build/cov/harness``, not part of the repository) ran
``gse_norm_pixel`` beside copies with mutant 4 (digit 1 only), 7 and 13, and
the same all-digit change as the old scratch copy of 4. It covered every pair
of 13-bit mantissa and 13-bit aligned channel sum for every alignment shift
from 0 to 9, with the channel sum's dropped bits all ones and the weight's
all zeros. For a given pair of top bits that gives the largest quotient, and
a mutant that only lowers the estimate fails first there. The quotient ran
to 1040, past the clamp at 1023. About 510 million pixel channels were compared.

.. list-table::
   :header-rows: 1

   * - Copy
     - Pixels changed
   * - unchanged RTL against the division formula
     - 0
   * - mutant 4, digit 1 only
     - 0
   * - mutant 4, all seven digits (old scratch copy)
     - 163,679 (0.03%)
   * - mutant 7
     - 0
   * - mutant 13
     - 0

Other survivors
~~~~~~~~~~~~~~~

Each of the remaining survivors of the main draw was traced through the RTL.
None changes a port under the specification:

* 10. A quarter of an egress entry is written at least two cycles after the
  entry was popped, because its space returns on the pop and quarter 1 is
  the second quarter of the next beat. Writing half a cycle early is never
  seen by a read.
* 23. The ring holds ``cfg_data`` from the rise of ``cfg_req`` until the
  acknowledge has fallen, and ``fresh`` already blocks a request left over
  from either reset, so extra strobes load the same value.
* 24 and 106. In every lane write during reset, the clear takes the bank
  ports (``clear_active`` is high from reset until 64 cycles after release),
  so the writes of a pipeline that is not reset are overwritten.
* 25. A launch while ``req`` is high only reloads fresher status. The
  interface bounds the lag only as a few ring cycles.

Of the 30 drawn over all modules, 4, 7, 10, 13, 23, 24 and 25 are then
equivalent or unobservable, so the bench cannot reach 26 with this draw. The
tool leaves them as survivors because its proof on the full top does not
finish within its limit.

Not done
~~~~~~~~

Mutant 107 (``start_tile`` inverted in the reset of ``read_groups``) is
observable. It shows only when a splat tile's first beat reaches the head of
the beat buffer in the cycle after ``drain_done`` with no second tile
waiting, which leaves the previous tile's group count in ``read_groups``. The
current sweep in ``malformed`` did not hit that cycle in slice 5, and no
sharper test was written. The RTL has changed since the 23-of-30 run (the
ingress input register), so that run's draw may no longer match the
RTL. A new top run (``build/cov/mut_top``) was started but had not finished
when this record was written, and the slice mutants were not run again.
