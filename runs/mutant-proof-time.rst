Mutant check: proofs against their CPU limit
============================================

The landing checks of commit 5d46a2f ran the sign-off mutant check at eight
jobs and failed it: 25 of 30 mutants caught over all modules, 83.3% against
the bar of 85%. The RTL and the draw were those of the signed-off run
``signoff-full4``, which caught 27 of 30 (90%).

Cause
-----

Two clock-gate mutants of the merge decide the verdict:

- ``mfnr_merge_gain.sv:66``, ``partial_valid`` stuck at 1 in the gain unit's
  ``busy``, which keeps a lane's gate open;
- ``mfnr_merge.sv:29``, ``!rst_n`` stuck at 1 in the merge gate enable.

Neither changes a port. The sign-off command's help (function checks,
section mutants) says that a mutant which a proof shows to change no output
is replaced by another draw, and that one still undecided is a survivor. Its
logs show, for each mutant that no run catches, one bounded proof that
stops at 20 s of CPU time and then up to two reachability proofs that stop
at 23 s each. The three other survivors of the all draw change no port
either (see "Mutant survivors" in the test plan) and stay undecided in every
run, so the check passes when at least one of the two merge mutants is
decided, and fails when neither is.

The reachability proof of these two mutants does the same work in every
run: the log ends with the same invariant, 2,717 clauses at frame 14. The
CPU time that it reports for that work was 4.8 s in the fastest of the
runs read (``mutants-j4b``) and 14.2 s in the slowest (a run at eight jobs
beside a layout build), and reading the netlist and the register
correspondence come before it within the same limit. On a copy of the
proof's netlist, eight copies of the reading and correspondence step side by
side on an idle machine took 6.9 to 8.5 s each, against 6.5 s for one alone;
one copy alone, eight times in a row, took 5.6 to 6.7 s. The verdict
therefore turns on how fast the machine runs the proofs, which other jobs
and the host both change. Raising ``patience`` does not move these limits
(``patience = 1`` gave the same 20 s and 23 s).

Runs
----

All on the RTL of commit 5d46a2f and later, which is the signed-off RTL,
with the default draw.

.. list-table::
   :header-rows: 1

   * - run
     - jobs
     - ``mfnr_merge_gain.sv:66``
     - ``mfnr_merge.sv:29``
     - caught, all
   * - landing check of 5d46a2f
     - 8
     - survived
     - survived
     - 83.3%
   * - ``mutants-j4a``
     - 4
     - proved
     - proved
     - 90%
   * - landing check of 6d4f274, run on a clean clone
     - 4
     - set aside
     - proved
     - 90%
   * - ``mutants-j4-p1`` (``patience = 1``)
     - 4
     - proved
     - proved
     - 90%
   * - ``mutants-j2``
     - 2
     - proved
     - survived
     - 86.7%
   * - ``mutants-j4b``
     - 4
     - proved
     - proved
     - 90%
   * - landing check of 0db0a9f, run on a clean clone
     - 4
     - proved
     - proved
     - 90%
   * - landing check of 2af47fc
     - 4
     - survived
     - survived
     - 83.3%
   * - landing checks of ac0544b, run on a clean clone
     - 4
     - survived
     - survived
     - 83.3%
   * - release run of 577e788 (whole run)
     - 8
     - set aside
     - set aside
     - 90%
   * - landing checks of df8a953, run on a clean clone
     - 2
     - set aside
     - set aside
     - 90%
   * - landing checks of 8c43eff, run on a clean clone
     - 2
     - set aside
     - set aside
     - 90%
   * - ``signoff-full6``, release 1.1 RTL (whole run)
     - 8
     - survived
     - set aside
     - 86.7%
   * - release run of 3d59345, release 1.1 (whole run)
     - 8
     - survived
     - set aside
     - 86.7%
   * - landing checks of 27ed2d3, release 1.1, on a clean clone, idle machine
     - 2
     - survived
     - survived
     - 83.3%
   * - landing checks of 41fd308, release 1.1, on a clean clone, idle machine
     - 2
     - survived
     - set aside
     - 86.7%

"Set aside" is the command's own verdict for a mutant that changes only what
no output uses; it is replaced as a proved one is. Over all modules the
other three survivors were the same in every run (``mfnr_fft_lane.sv:33``,
``mfnr_fft_pipe.sv:24``, ``mfnr_sram_256x64.sv:11``), and in control logic
the check caught 17 of 20 in every run. The nine earlier runs of the
previous session, at eight jobs, gave 90% six times, 86.7% twice and 83.3%
once (beside a layout build).

Decision
--------

The landing checks run the mutant check at four jobs with nothing else
beside it (``.ci/run``), which took 560 to 624 s against about 365 s at eight
jobs. The unit benches moved beside synthesis and placement, which have no
time-bound verdict, to keep the landing checks near 20 minutes (19.5 minutes
for the landing check of 6d4f274 and 17.1 for that of 0db0a9f, both 9 of 9
steps passed).

This lowers the chance of a miss but does not remove it: the run at two jobs
left one of the two undecided, so the host's speed still matters. The design
and the draw are unchanged; the two mutants are equivalent, so no test can
catch them, and the three port-invisible survivors have their reasoning in
the test plan.

Two landing checks in a row at four jobs
----------------------------------------

The landing checks of 2af47fc and of ac0544b, both alone on the machine at
four jobs, left both merge mutants undecided and failed at 83.3%. In the
second, the reachability proof of ``mfnr_merge_gain.sv:66`` stopped at its
23 s limit with 2,716 of the 2,717 clauses of the invariant found, 8.7 s into
the proof itself; the reading and correspondence before it had taken the
rest. The release run of 577e788, a whole run at eight jobs, decided both.
From df8a953 the landing checks run the mutant check at two jobs. There the
four proofs of the two mutants ended in 4.9 to 6.7 s each, and the check
caught 90% of all mutants in 1,100 s, against about 600 s at four jobs. A
second clean-clone run, of 8c43eff with CI set, a read-only copy of the
locked files and no standard input, gave 90% again, with the proofs at 4.9
to 7.7 s; its landing checks passed 9 of 9 steps in 27.6 minutes. The
verdict still turns on the host's speed; two jobs widen the margin, they do
not remove the limit.

Release 1.1
-----------

On the RTL of release 1.1 the reachability proof of ``mfnr_merge_gain.sv:66``
no longer ends within its limit even on an idle machine at two jobs. In the
landing check of 27ed2d3 its log stops at 7.7 s of proof time and 2,335
clauses (release 1.0 needed 2,717 clauses and 8.5 s), so about 14 s of the
22 s limit went to reading and reducing the netlist before the proof. The
proof's netlist is smaller than release 1.0's (19,671 against 20,944
registers in the check's model), so the reduction step, not the size, takes
the time; which RTL change makes it slower was not found. The item
``mfnr:mutants:all`` now stands in signoff/pending with a 'tool:' reason, and
no own check stands in for it yet. The next landing check, of 41fd308 on
the same idle machine, decided one of the two (86.7%) and passed, so the
verdict on the same RTL still turns on the proof's speed.
