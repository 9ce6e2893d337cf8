Malchin-KCT design review
=========================

The plan was reviewed against the Malchin-KCT block implementation specification twice, by reading alone. Each row
below is a fault that was shown with a worked case, the fix that the plan and the RTL carry, and the test or run that
covers it. Runs are named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With carrier 0 without pilot and carrier 1 with, the skid buffer took link 16's observations at cycle 0 and
       they left near cycle 528, against a latency limit of 24. Observations offered before the strobe waited alike.
     - serious
     - ``obs_ready`` is a register set from a lookahead over the next two slots, high only for a pilot slot whose
       observation is not yet buffered while a credit is held.
     - ``workload`` (mixed passes, ``FIGURE latency_cycles``)
   * - 2
     - A class write queued during a pass read the old word before the pass's last write-back and lost the update. A
       commit with a held strobe gave the old pass's last taps the new coefficients. An init request met write-backs in
       flight. Class slots that took credits could deadlock.
     - serious
     - Configuration copy, init sweep and class access start only when no slot is in flight, and a pass starts only
       after them. Class accesses run in the tap store and take no credit.
     - ``class`` (class write to the last tap during a pass, commit with a held strobe, init at a pass end)
   * - 3
     - ``TAPS`` = 28 gives 7 banks and ``L`` = 14, so every read met a write-back in its bank.
     - serious
     - ``L`` is derived in the package and padded where ``L mod NBANK`` is 0, with an elaboration assertion.
     - own elaboration test at 24 to 40 taps and a workload at 28 taps
   * - 4
     - The gain stages gave three dependent multiplies three cycles, and the stage budget left out the flop.
     - serious
     - Stage table with six gain and three update cycles, ``L`` = 15, latency at most 20, 22 FIFO entries.
     - placed timing at SS, ``workload`` latency goal
   * - 5
     - A dropped observation made every later slot take the next observation, and the pass waited at its end for an
       observation that never came.
     - serious
     - Resynchronization on symbol and tag, with a wait ended by a held strobe or a later-symbol observation.
     - ``errors`` (dropped, duplicated, reordered, missing last observation), next pass bit-exact
   * - 6
     - ``rst_n`` registered first lowered ``obs_ready`` a cycle late. A class read in flight at ``rst_n`` hung the
       read channel. A late completion after ``reg_rst_n`` answered a new read. A ``clk`` pulse fell between two
       ``reg_clk`` edges.
     - serious
     - Readies are cleared by the raw reset at its first sampled edge. Class accesses are answered at once and
       polled. Requests and completions cross as toggles, reset on both sides by either reset.
     - ``core_reset``, ``reg_reset``, ``axi``
   * - 7
     - With every input registered first, a master that held ``axi_rready`` high took a second beat.
     - serious
     - Ready inputs drive only the enables of their own channel's output registers.
     - ``axi`` (back-to-back accesses with readies held high)
   * - 8
     - At 40 taps one row of five macro pairs is wider than the core allowed at 56% and 1.3:1.
     - serious above 32 taps
     - At most four pairs in the north row, the rest on the south edge flipped MX.
     - floorplan stage at each ``TAPS`` in the floorplan check
   * - 9
     - All eight macros accessed at once by a parallel sweep put 40 mW in one strip of the die.
     - serious
     - The sweep writes two banks a cycle, and the static analysis takes each macro at its sustained average of
       1.475 mW.
     - sign-off ``ir`` at 3% per rail
   * - 10
     - A core reset cleared ``cfg_active`` before the init sweep, so every tap restarted at covariance 0.
     - minor
     - After a core reset the sweep waits for the first commit, so it uses the committed ``P0``.
     - ``core_reset`` (first pass's variances against the model)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - After a core reset in mid-pass, the IFFT still held the cut symbol's observations, and every later pilot pass
       ran one pilot symbol late with every tag matching.
     - serious
     - Observations carry their symbol number (``obs_symbol``). One of an earlier symbol is dropped at the next pilot
       slot, and one of a later symbol ends the pass's wait and stays for its own pass.
     - ``core_reset`` (stale observations offered after the reset), ``errors``
   * - 12
     - A gap pattern in the input put read and write-back in one bank every other cycle, and the conflict bubbles
       recreated the pattern, so the pass ran at half rate.
     - serious
     - No bubble is issued for a conflict. The write-back waits one cycle in a held-write register, which always
       finds its bank free in the next cycle.
     - ``bank_conflict`` (half-rate input, then full rate, pass within 2,088 cycles)
   * - 13
     - A reset of one clock domain alone returned one end of the commit toggle to 0 and made a false commit, or let an
       old class completion answer a new access.
     - serious
     - Either reset returns both ends of every toggle to 0, and the core acts on no request while either side is in
       reset or within two cycles of its end.
     - ``reg_reset``, ``core_reset``
   * - 14
     - Shadow writes during a pending commit let a pass mix two configurations, a second commit could be cleared
       unseen, and a core reset loaded a half-written shadow.
     - serious
     - Shadow and commit writes are refused with SLVERR while a commit is pending. After a core reset the core waits
       for a commit.
     - ``axi`` (refused writes), ``class`` (commit with a held strobe), ``core_reset``
   * - 15
     - A class access queued behind a pass that could not end held its AXI response, so firmware could not restart
       the strobes.
     - serious
     - ``CLASS_CMD`` is answered at once, and busy, done, error and the class read are polled in ``CLASS_STATUS``.
     - ``axi``, ``class``
   * - 16
     - A dropped strobe left the symbol counter one short, so later pilot symbols were taken as data symbols for the
       rest of the slot.
     - serious
     - Every strobe sets the symbol counter on arrival, and a held strobe keeps its own symbol number for its pass.
     - ``errors`` (strobe overrun followed by pilot passes)
