Shortest rst_n pulse
====================

The specification allowed a reset pulse of three cycles of its clock. For
``rst_n`` that is too short when the first cycle in reset is in phase 0 of a
slot that shows a new configuration. ``sch_xbar_out`` lets that configuration
finish its slot, and it finds the slot's end by its own phase count only while
its reset is asserted. A three-cycle pulse gives three cycles in reset, the
release comes before the held slot's phase-3 cycle, and the slot timer starts
again at phase 0. The clear then waits for the timer's next phase 3, so the
configuration stays on ``xbar_cfg`` for phases 1 to 3 of slot 0, with
``xbar_slot`` low. It is not charged, but the specification has the pins all
invalid there.

A run of the testbench shows it. Three plans of the reference model, each with
every port busy until the reset and ``rst_n`` falling in phase 2, so that the
first cycle in reset (cycle 230) is phase 0 with a new configuration, were run
on the bench that the sign-off run of 3e4fc66 built (the RTL has not changed
since)::

    pulse_3: BENCH FAIL pulse_3: xbar_cfg differs from the model in cycle 234 (slot 0 phase 1 after the release in cycle 233)
    pulse_4: BENCH PASS
    pulse_5: BENCH PASS

.. list-table::
   :header-rows: 1

   * - pulse (clk cycles)
     - first cycle in reset
     - held slot's phase 3
     - first cycle out of reset
     - result
   * - 3
     - 230 (phase 0)
     - 233
     - 233
     - fail in 234, the held configuration still on the pins
   * - 4
     - 230 (phase 0)
     - 233
     - 234
     - pass
   * - 5
     - 230 (phase 0)
     - 233
     - 235
     - pass

The bench changes pins between edges, so a pin is always seen on time. A fall
seen one cycle late makes ``t + 3`` the first cycle in reset, and the held
slot can then last to ``t + 6``. With the rise seen on time, the first cycle
out of reset is ``t + p + 2`` for a pulse of ``p`` cycles, so five cycles is
the shortest pulse for which the held slot always ends in reset. The
specification now asks at least five ``clk`` cycles of ``rst_n`` and keeps
three ``ring_clk`` cycles for ``ring_rst_n`` (design review DR-18). The same
change makes the integration notes' power-up row agree with the specification:
a configuration still in its slot when the ``clk`` side learns of the
``ring_rst_n`` half is cut, from E at the earliest. No RTL, test or layout
changed, so the sign-off figures of 3e4fc66 stand.

Not covered:

- The late-fall case is reasoned, not simulated.
- Two committed runs drive four-cycle ``rst_n`` pulses, below the new
  minimum: ``reset_mid_slot`` (first cycle in reset in phase 2) and the first
  reset of ``reset_apart`` (phase 1). In both the held slot ends inside the
  reset, so the specified outcomes still hold and both pass. They are kept as
  they are.
- The three plans are not committed cases. They were written by this script,
  run from a scratch folder with the bench binary of the sign-off run
  (``+test=pulse_N +period_ns=1.25``)::

    import sys
    sys.path.insert(0, sys.argv[1] + "/model")
    import sch_model as m

    def make(length):
        def case():
            plan = m.Plan("pulse_%d" % length, "rst_n pulse of %d cycles" % length, seed=43)
            perm = m.permutation(plan.rng)
            plan.return_policy = m.delayed_returns(20, 40, 5)
            release = plan.release
            for i in range(m.PORTS):
                for s in range(4, 44):
                    plan.update(plan.slot_cycle(s, i % m.PHASES, release), i, perm[i])
            fall = plan.slot_cycle(46, 2, release)
            plan.clear_updates(fall - 2, fall + 8)
            after = plan.reset(fall, 1, length)
            plan.end = plan.slot_cycle(40, 0, after)
            plan.read(plan.slot_cycle(20, 0, after), m.REG_ERROR)
            plan.end_after_ring = True
            return plan
        return case

    for length in (3, 4, 5):
        m.CASES["pulse_%d" % length] = make(length)
    m.main(["generate", "--out", "tests/cases"] + ["pulse_%d" % n for n in (3, 4, 5)])
