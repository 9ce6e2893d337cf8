Function checks
===============

The testbench has twelve runs. All pass on the RTL in about 17 s of Verilator time, and sign-off's coverage check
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
   * - twelve runs, with ``symbols``, ``mantissas`` and more register-port steps
     - 28
     - 19

The ``symbols`` case runs pilot passes over all 14 symbols and meets every observation symbol at the head of the
buffer. ``mantissas`` sets ``S`` through ``Qn`` and ``R`` with ``M`` = 0, so that many mantissas lie near the
rounding point of ``t``. The ``axi`` run gained an init request during the first sweep, late ``axi_bready`` on
command writes, and counter checks around ``CTRL`` writes.

The three survivors cannot change an output:

- 15, bit 28 of ``(o - pass + 28) % 14`` stuck at 0 in the symbol masks of ``pass_sched``. The sum lies between 13
  and 43, so the remainder is 0 to 13 and bit 28 is always 0.
- 23, a carry-save bit of the ``t`` tree in ``kf_gain``. It feeds only the last adder level, and over all 2^15
  index and fraction values that stage can hold, the change of 2 never moves ``t_value[23:15]``, the only part of
  ``t`` that is used.
- 102, bit 2 of ``quiet + 1`` inverted in the drain counter. ``quiet`` is read only as ``quiet == 16``, and the
  mutated count still reaches 16 after exactly 16 steps from 0.

These arguments were worked by hand and, for 23, by an exhaustive script over the stage's inputs. The mutant
check's own proof did not settle them within its time.
