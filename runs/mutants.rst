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
85%) and passed the control bar. The survivors were three normalizer
rounding corners (``gse_norm_pixel.sv:32``, ``gse_reciprocal.sv:98``,
``gse_carry_save.sv:16``), which random splat tiles seldom reach, two
handshake strobes (``gse_handshake_receive.sv:39``,
``gse_handshake_send.sv:27``), an egress clock gate's clock pin, and the
accumulation resets of two slices. The miss stands in signoff/pending;
targeted tests are the next work (directed splat tiles that sweep the
quotient boundaries, repeated commits and status reads, resets in full-rate
splats).
