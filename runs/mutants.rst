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
   * - 4 ``gse_norm_pixel.sv:32``, 7 ``gse_reciprocal.sv:98`` (normalizer
       correction and reciprocal bit 0)
     - The new tiles fail on a scratch copy of each mutant, yet both survive
       in the tool's run; the difference between the two mutations is not
       yet found
   * - 13 ``gse_carry_save.sv:16`` (estimate tree)
     - No output difference in 4 million aimed pairs on the normalizer
       alone; the reciprocal's error bound seems to rule it out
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
