Function checks
===============

The testbench has twelve runs. All pass on the RTL in about 33 s of Verilator time, and sign-off's coverage check
passes. The figures of the workload run are ``pass_cycles`` 2048, ``pass_taps`` 2048 and ``latency_cycles`` 18.

Stalls hung under sign-off's build
----------------------------------

The first sign-off run of the bench failed both stalls runs, which had passed in the bench's own build::

    fail run/test=stalls,seed=1: BENCH FAIL no transfer for 20000 cycles at stim word 2339 (estimate 0 of 20480)

Sign-off builds the bench with ``--output-groups 4 --output-split-cfuncs 1000``. With those options the bench's
random generator, a function with an ``inout`` argument, returned 0, so ``est_ready`` stayed low for good. Removing
the two options alone made the runs pass. The generator now takes its state as an input and returns the next one.
In the same change, every input that the bench drives from a clocked process reaches the design through a
falling-edge copy, because Verilator lets a flip-flop behind a clock gate see a nonblocking write made at the same
edge.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ten runs
     - 25
     - 17
   * - twelve runs, with ``symbols``, ``mantissas`` and more register-port steps (second pass)
     - 28
     - 19
   * - the same runs, with the copy timing check in ``class`` (``build/mutants_h4``)
     - 29
     - 19

The ``symbols`` case runs pilot passes over all 14 symbols and meets every observation symbol at the head of the
buffer. ``mantissas`` sets ``S`` through ``Qn`` and ``R`` with ``M`` = 0, so that many mantissas lie near the
rounding point of ``t``. The ``axi`` run gained an init request during the first sweep, late ``axi_bready`` on
command writes, and counter checks around ``CTRL`` writes.

The last row is ``signoff run signoff/malchin_kct.toml --only mutants --out build/mutants_h4`` with the default
draw, which is the draw of the second pass because the RTL is unchanged. The check passed with these verdicts:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Second pass
     - ``build/mutants_h4``
   * - 15
     - proved equivalent by the check
     - proved equivalent by the check
   * - 23
     - proved equivalent by the check
     - proved equivalent by the check
   * - 30
     - survived
     - survived, cannot change an output (below)
   * - 31
     - survived
     - caught by ``test=class``
   * - 102
     - survived
     - survived, cannot change an output (below)

No new survivor appeared. The same change of the bench passed ``signoff run signoff/malchin_kct.toml --only
bench,coverage --out build/bench_h4``: all twelve runs pass, and coverage is unchanged at 858 of 866 lines and 234
of 238 branches.

Copy timing
~~~~~~~~~~~

Mutant 31 inverts bit 2 of the next value of the drain counter (``quiet`` in ``pass_sched``, the multiplexer after
``quiet <= '0``). After an issue the counter restarts at 4 and reaches 16 after 20 cycles instead of 16. While the
scheduler is idle it runs through 20, 17, 22 and 19 back to 16, and ``drained`` is high in one cycle of five. A
copy, sweep or class access that waits for the drain after a pass therefore starts four cycles late, and one
requested while the scheduler is idle up to four cycles late. Nothing else changes, and only a timing check can
see it.

The plan starts the copy ``L + 2`` cycles after the last issue (``L`` is 15 at 32 taps). The held pass is launched in
the next cycle and issues its first slot in the cycle after that, which is ``L + 4`` = 19 cycles after the last issue
of the pass that held it. With ``est_ready`` held high the estimates keep the spacing of the issues. The ``class`` run
now checks at the COMMIT_HELD step that the first estimate of the held pass comes exactly 19 cycles after the last
estimate of the running pass. The held pass must have no observation on carrier 0, because a pilot slot at its start
would wait for its observation, and the bench fails the run if it has. The runs that lower ``est_ready`` (``stalls``
and ``bank_conflict``) contain no COMMIT_HELD, and would print that the check was not made.

The mutation was applied by hand to a copy of ``rtl/pass_sched.sv`` outside the repository, as
``quiet <= (issue ? 0 : (!drained ? quiet + 1 : quiet)) ^ 4``, and the bench was built with Verilator for it and for
the real RTL. On the mutant only ``class`` of the twelve runs fails::

    check failed at cycle 18036: held pass 3 began 23 cycles after the last estimate of pass 2, expected 19
    BENCH FAIL held pass 3 began 23 cycles after the last estimate of pass 2, expected 19 (1 failed checks)

On the real RTL the run prints ``held pass 3 began 19 cycles after the last estimate of pass 2`` and passes.

Draw after the stale-observation mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stale-observation rule of the scheduler replaced the record of the last stream, and the default draw was
renumbered with it. ``signoff run signoff/malchin_kct.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff_function`` at commit 92944e6 passed all five checks. All twelve runs pass, and coverage is 902 of 910
lines and 250 of 254 branches. The branches not reached are the saturation arms of the updated state in
``kf_update``, the same four as in the release 1.3 record.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - release 1.3 record, 7346d54
     - 29
     - 19
     - 31 and 102, with 16 and 24 proved equivalent
   * - last-stream record, 31e9d61
     - 28
     - 19
     - 16, 24 and 102
   * - stale-observation rule, 92944e6
     - 28
     - 18
     - 21, 28, 96 and 104
   * - with ``stream_race``, 3a3f265
     - 28
     - 19
     - 21, 28 and 104

The last row is the same command at commit 3a3f265, which adds the ``stream_race`` case below to the ``core_reset``
run. All five checks pass, the twelve runs take 32.8 s of Verilator time, and coverage is unchanged. Mutant 96 is
caught by the ``core_reset`` run. The three survivors left carry the change text of a fault argued below, so those
arguments hold under the new numbers. No other survivor appeared in either draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Argued as
   * - 21
     - a carry-save bit of the ``t`` tree in ``kf_gain`` (``rtl/kf_gain.sv:56``)
     - 23
   * - 28
     - ``class_step[0]`` stuck at 1 in the ``class_rdata`` capture of ``tap_store``
     - 30
   * - 104
     - bit 2 of ``quiet + 1`` inverted in the drain counter of ``pass_sched``
     - 102
   * - 96
     - ``source_tag[k] >= rest_tag`` stuck at 0 in ``head_drop`` of ``pass_sched``
     - caught by ``stream_race`` since 3a3f265 (below)

Stale stream continued from a skid buffer entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 96 stops one source of ``head_source`` from continuing the open stale stream, and the report does not say
which. It is not source 0, the input register. ``core_reset``, ``held_reset`` and ``axi`` drop the rest of a stream
from the input register, and all three runs fail on a copy with that source mutated by hand. For an entry of the skid
buffer (source 1 or 2) the mutant changes an output only when an observation that continues the stream, and is not
stale itself, is judged from that entry. Until 3a3f265 no run did this, and no stimulus that the reference model
accepted could.

The lookahead asks for an observation two slots ahead and the transfer takes two cycles, so at one slot a cycle an
observation reaches the input register in the cycle of its own slot, and a pilot slot judges it there. An
observation is left in an entry only behind a head that stays, which is a live observation of the pass with its tag
ahead or one that ends the wait. Either one closes the stale stream when it is judged. Of two observations left in
the buffer, the second was first offered when the first was transferred, one edge before the first was judged and
found not stale. Both are then bound to the same pass or wait for the same strobe, and they become stale together.
The one exception is the observation transferred in the cycle in which a starved wait ends on a held strobe. It
reaches an entry unjudged, with the stream still open, and meets the next pass at its first pilot slot. Until
3a3f265 the stimulus rules of the reference model required the first three observations after that strobe to be of
a later symbol than the waiting pass and not of the open stale stream, so it was never a continuation.

The case proposed with issue 29 was tried first. A core reset cuts symbol 0's stream on carrier 1 after 101
transfers with the rest held at the IFFT, the same pattern is committed and a strobe with ``strb_slot`` follows.
The model accepts it and the RTL passes it. A probe in a copy of the testbench outside the repository showed that all
411 drops came from the input register with the buffer empty, because the held observation arrives in the cycle of
slot 512. The mutation was applied by hand to a copy of ``rtl/pass_sched.sv`` outside the repository, with ``rest``
false for source 1 and then for source 2, and both copies passed the case. It was not added.

A stimulus through the exception was built next, with pilots on carrier 0 for symbols 0 and 2. The pass of symbol 2
takes three observations and then three copies of link 0 tap 0 of symbol 0, which are stale and open a stream at
tag 0. A starved strobe with ``strb_slot`` ends the wait, and symbol 0's stream follows. This is done twice. The
reference model at 92944e6 refused it::

    kct_model.StimulusError: observation could be taken by the waiting pass

The race cannot change an outcome, which was checked against ``pass_sched``. If the first observation of symbol 0 is
judged before the strobe ends the wait, ``rest`` makes it a drop at the waiting slot whatever its binding. The drop
leaves ``rest_open`` set and ``head_later`` low, so the wait goes on and later ends on ``starved`` with no head. If
the strobe comes first, ``starved`` ends the wait with ``head_valid`` low. ``rest_open`` changes only when a head is
judged at a pilot slot, on ``cfg_load`` or on a core reset, so the stream is still open when the next pilot slot drops
the observation as a continuation. Each order drops every observation of the stream once and ends each of the two
waits once on a starved strobe. The waiting pass is predict-only from its waiting slot on and the pass of symbol 0
from its first slot on, so estimates, ``OBS_DROPPED`` and ``WAITS_ENDED`` agree. No order with another outcome was
found. A drop at the waiting slot also lets the lookahead fetch the next observation, so the waiting pass can judge
more than three after the strobe.

The model now accepts the race. Observations that continue the open stale stream one after another, from the first
after the starved strobe on, are exempt from the three-observation rule and do not count among the three. One that
the stream no longer takes when the next pilot pass judges it, for example after a commit, is refused. The
self-test checks the accepted race and both refusals, and the other cases are reproduced byte for byte. The stimulus
is the ``stream_race`` case, and its vectors equal those of the relaxed model copy used before.

A probe in a copy of the testbench outside the repository showed that the first observation of symbol 0 is dropped
as a live continuation from source 1 in the first round and from source 2 in the second. The mutation was applied by
hand to copies of ``rtl/pass_sched.sv`` outside the repository, with ``rest`` false for source 1 and then for
source 2, and the ``core_reset`` run was built with Verilator for each copy and for the real RTL. Each mutant takes
the stream that the design drops whole::

    source 1: check failed at cycle 133814: estimate 6144 of pass 3: got link 0 tap 0 pilot 1 i 00ce1 q 3f412
              var 00159, expected link 0 tap 0 pilot 0 i 00dfa q 3ea26 var 00203
              BENCH FAIL estimate 6144 of pass 3: ... (309 failed checks)
    source 2: check failed at cycle 145270: estimate 16384 of pass 8: got link 0 tap 0 pilot 1 i 012ea q 3f90e
              var 000d2, expected link 0 tap 0 pilot 0 i 01536 q 3f711 var 00106
              BENCH FAIL estimate 16384 of pass 8: ... (309 failed checks)

The four cases before ``stream_race`` in the run pass on both mutants, so ``stream_race`` alone catches them. On the
real RTL the run passes in 5.1 s. Sign-off's mutant 96 fails with the first line of source 1.

One-edge core reset
~~~~~~~~~~~~~~~~~~~

The ``reset_edge`` case (4b032d1) holds two core resets with ``rst_n`` low at one ``clk`` edge, at which an
observation transfers. The IFFT offers that observation again and holds the rest of its stream behind it. The first
reset comes after 101 transfers of symbol 0 with carrier 0 piloting on every symbol, and a new stream of symbol 0
follows the commit. The second comes after 300 transfers of symbol 0 with all four carriers piloting on it, and the
commit after it makes carrier 3 alone pilot on symbol 0. The reference model drops the observation offered again with
the rest of its stream in both, and takes each new stream whole: 101, 512, 300 and 512 updates in the four passes.
The case is in the ``core_reset`` run. ``CORE_RESET`` now gives the number of low edges, and where it does, the bench
fails unless an observation transfers at the first low edge.

The bench was built with Verilator outside the repository for ``rtl/obs_in.sv`` before 30f2db8 and at 30f2db8. The
case fails on the RTL before, where the observation offered again counted as a new offer after the reset::

    BENCH FAIL estimate 101 of pass 1: got link 0 tap 0 pilot 0 i 00000 q 00000 var 06634, expected link 0 tap 0
    pilot 1 i 00fb1 q 01572 var 003f0 (310 failed checks)

With the second reset alone, in a case folder generated outside the repository, the RTL before takes the held
observations from tag 1,536 on as updates of the new pass::

    BENCH FAIL estimate 1836 of pass 1: got link 48 tap 0 pilot 1 i 3edfb q 02aed var 00e1f, expected link 48 tap 0
    pilot 1 i 3ed1f q 007e8 var 00e1f (310 failed checks)

Both pass at 30f2db8. The new check was seen to fail on a copy of the bench outside the repository that offers the
held observations only after the reset::

    check failed at cycle 1447: no observation was transferred at the edge where rst_n was first sampled low

``signoff run signoff/malchin_kct.toml --only lock,design,bench,coverage,mutants -j 4 --out build/s12_function`` at
7d0bae1 passed all five checks: the twelve runs (``rtl_simulation_s`` 19.7 s), coverage 902 of 910 lines and 250 of
254 branches (the same four saturation arms of ``kf_update``), mutants 29 of 30 and 19 of 20. Mutant 21 (argued as
23) was proved equivalent by the check, and 28 and 104 survive, argued as 30 and 102 below.

Survivors that cannot change an output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 15, bit 28 of ``(o - pass + 28) % 14`` stuck at 0 in the symbol masks of ``pass_sched``. The sum lies between 13
  and 43, so the remainder is 0 to 13 and bit 28 is always 0.
- 23, a carry-save bit of the ``t`` tree in ``kf_gain``. It feeds only the last adder level, and over all 2^15
  index and fraction values that stage can hold, the change of 2 never moves ``t_value[23:15]``, the only part of
  ``t`` that is used.
- 102, bit 2 of ``quiet + 1`` inverted in the drain counter. ``quiet`` is read only as ``quiet == 16``, and the
  mutated count still reaches 16 after exactly 16 steps from 0. It holds at 16 while no slot issues, because the
  mutated sum is not selected then. The copy timing check above passes on it too.
- 30, ``class_step[0]`` stuck at 1 in the capture condition of ``class_rdata`` in ``tap_store``. The read class is
  then also loaded at step 2 of a class access. Step 2 is always followed by step 3 or by a core reset, and either one
  loads ``class_rdata`` with the same value as in the design. The two differ only while ``class_step`` is 3. The
  register port is the only reader of ``class_rdata``, and it loads ``CLASS_STATUS`` [6:4] only while its access
  is busy and ``class_ack`` equals ``class_req``. ``class_ack`` toggles only at the end of an access, after
  ``class_busy`` has fallen, and ``class_req`` cannot toggle back earlier because a ``CLASS_CMD`` is refused while
  an access is busy. A reset of either side clears both toggles and the busy flag, and a command accepted after it
  is acknowledged only at the end of its own access. So ``class_rdata`` is never loaded while it differs.

The arguments for 15 and 102 were worked by hand, and the one for 23 also by an exhaustive script over the stage's
inputs. The mutant check's own proof settled 15 and 23 in both runs, but not 30 and 102.

The mutant figure can differ with the machine's speed, because the check's own equivalence proof of a survivor
has a budget of about a minute. A later ``make signoff`` from a fresh clone of commit 24b9ba8, on a slower machine
and without the locked limits beside the checkout, found 28 of 30 and 19 of 20, with survivors 15, 23 and 102.
There the proof did not settle 15 and 23 within its budget, while on this machine it proved both equivalent in
every run until release 1.2. The release 1.2 run (``runs/hold_margin.rst``) also found 28 of 30 and 19 of 20 with
survivors 15, 23 and 102, its draw holding no mutant 30, while the record run of the same flow proved 15 and 23
equivalent. The arguments for 15 and 23 above hold in either case.

For 30 the argument was also checked with SymbiYosys on a copy of the RTL with probe ports, made by
``tests/formal/mutant30/run.sh`` from ``probes.patch`` in the build folder. Beside the real
registers, the copy holds a second ``class_rdata`` with the mutant's load condition and a second class field of
``CLASS_STATUS`` that ``reg_axi`` loads from it under the real conditions, and it asserts that the two class fields
are equal. The harness drives ``clk`` at every step and ``reg_clk`` as its edge-aligned half, holds ``scan_en`` low,
and leaves every other input and the read data of the eight RAMs free at every step. It starts from any state, holds
both resets low for the first four ``clk`` cycles and checks the assertion from the eighth cycle on. Seven scheduler
nets were cut free (``pass_active``, ``sweeping``, ``configured``, ``drained``, ``commit_pending``, ``sweep_due`` and
``core_initializing``), which only adds behaviour, and ``abc pdr`` proved the assertion in 64 s. Without the cuts the
proof was still undecided when it was stopped after 40 minutes. The harness fails on a bad input. With the capture at
step 2 alone, and the init sweep cut to one row to bring a class read within reach, ``abc bmc3`` finds a class read
whose two class fields differ, at step 33 with the cuts and at step 49 without them. ``run.sh`` runs the proof with
the cuts and its control with the cuts (3.5 minutes), and fails unless the first passes and the second fails. It is
not part of CI or ``make signoff``.
