Mutants
=======

``signoff run signoff/mezz_enc.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and each must make some bench run
fail or hang. Each survivor was answered with a better test where one exists.

First run (RTL of ``c730876``, NUM_CAND = 4)
--------------------------------------------

48 of 50 caught, in 248 s. Two survived:

* ``rtl/enc_quant.sv:40``, bit 6 of one reciprocal table entry (weight 170)
  inverted in lane 0. No case used a weight of 170. The commit case now has a
  third frame, and its second and third sets use every weight from 0 to 251
  over their used positions, with a scale of 0 on the first candidate
  (``a79373a``).
* ``rtl/enc_cost_lane.sv:143``, ``input_pos == 63`` stuck at 1 in the
  macroblock-end flag of lane 3. The lane then restarts its distortion scaling
  at every coefficient of block 7, but restarts it for the last time at
  position 63, so its entry holds the right value in the cycle in which the
  search takes it with lane 0's valid. No output can differ, so no test can
  catch it. It is listed here as a survivor.

Second run (RTL of ``ba0b181``, NUM_CAND = 3)
---------------------------------------------

The edits moved the draw. 48 of 50 were caught or set aside (29 of 30 over all
modules with one proved equivalent, 19 of 20 in control logic with one set
aside by rule), in 378 s. Two survived:

* ``rtl/enc_reg_sets.sv:93``, the armed flag loaded with its inverted next
  value. The flag then alternates while a commit request is high, so a commit
  that reaches the core between a ``pix_sof`` and the frame's first
  coefficient is loaded at that coefficient on every other cycle. The
  ``regs`` run committed 20 samples after a ``pix_sof`` only, on the phase that
  hides the fault. It now also commits 29 samples after one; with the mutant
  applied by hand the run fails, and without it the run passes.
* ``rtl/enc_dct_col.sv:121``, the held value of the column stage's frame-first
  tag inverted. The tag is read only at position 0, in the cycle after it is
  loaded, and the stage's clock gate stops the clock whenever the stage is
  idle, so the tag never holds for a second cycle at position 0. No output can
  differ, and it is listed here as a survivor.

Third run (RTL of ``f755247``, the frozen RTL)
----------------------------------------------

The reset synchronizer's rewrite moved the draw again. In the whole sign-off
run of commit ``96f3826`` 29 of 30 over all modules were caught (96.7%) and
19 of 20 in control logic (95%, one set aside by rule), in 1,232 s with the
other checks beside it. Two survived:

* ``rtl/enc_reset_sync.sv:42``, ``test_mode`` stuck at 0 in ``!test_mode`` in
  the ``hresetn`` synchronizer, so that its bypass cell always passes the
  synchronizer's last flop. That instance clears both flops at once when
  ``hresetn`` falls, so whenever ``hresetn`` is 0 the last flop is 0 too, and
  whenever it is 1 the bypass term already gives 1. The output is the same in
  every mode, and it is listed here as a survivor that no test can catch.
* ``rtl/enc_dct_col.sv:121`` again, as in the second run.

Not checked
-----------

The survivors listed as unreachable rest on reading the RTL, not on a
proof, since the command's own proof did not settle them within its time.
