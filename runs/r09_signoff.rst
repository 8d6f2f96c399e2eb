Whole sign-off with corrected lane views and a routed repair stage
=================================================================

``make signoff`` ran at commit 96b4636. Both levels' layouts were built
from that commit's files; the lane's stages came out identical to run
r08's (the same final database, byte for byte), and the top was built
again from synthesis. The lane passed. The top's run went through to its
end for the first time and failed two checks, slack and clocks. The
target was stopped after the top's run, since the layout was to change.

Changes since run r08, each with its reason:

- The lane's timing views were written before the timer saw the extracted
  wires, so the fast view gave a sample input's hold as 33.8 ps where the
  lane's own timing needs 59.5 ps. The views are now written after the
  SPEF is read back. This was the cause of the flat hold misses of run
  r08: with the corrected view the top alone reads the worst of those
  paths at -9.1 ps, and its repair now mends them.
- Each lane's glitch-free mux goes to its A leg during a sample reset,
  through a two-flop synchronizer of the reset in each leg's domain. In
  the four-state run of the top's netlist the handshake flops and the
  lane's ``clk_sel_b`` had kept each other unknown (RTL change, commit
  9df852a).
- A stage between detailed routing and fill repairs the routed layout on
  its extracted parasitics, down to a hold margin of 5 ps, and routes the
  changed nets again (top: 86 cells, hold from -0.8 to +9.4 ps; lane: no
  repair needed).
- With the corrected views the lanes' registers arrive later, and the
  top's trees moved with them. Only the clock units' registers that drive
  a gate stay off the tree (the legs' reset synchronizers had overloaded
  two leaves), the sample gates are resized behind the tree, the Ethernet
  tree is no longer delayed to the core's mean (its gated read side
  reached 599 ps), and the ring tree's early leaves are raised towards its
  mean (its skew was 87.7 ps).
- The bench catches four more mutants, three of the top's and one of the
  lane's (see ``tb/bench.rst``).

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The figures equal run r08's, apart from coverage (99.65% of lines and
99.16% of branches) and mutants (90% and 80% in control).

Top
---

.. code-block:: text

   FAIL  slack        51 of 54 items passed
         fail hold/shift/SS: -0.032198 ns (at least 0), u_lane3/core_active
              to u_sync_core_active3.stage[0]$_DFF_P_/D; 2 of 27087
              endpoints miss, by 0.03866 ns in all
         fail hold/shift/TT: -0.021023 ns
         fail hold/shift/FF: -0.009883 ns
   FAIL  clocks       22 of 27 items passed
         fail slew/mode_a/TT: 127.87 ps (at most 60),
              u_egress_q.read_settle$_DFFE_PP_/CLK; 105 of 12868 pins over
         fail port_skew/shift/SS/clk_scan: 0.74082 ns (at most 0.5),
              u_clk_unit3.u_sync_a.stage[1]$_DFF_P_/CLK at 0.4166, mean
              1.157; 153 of 958 port registers over
   SIGNOFF FAIL iqc_top (not signed off): 27 passed; failed: slack,
   clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them routing, sdc, constrained,
exceptions, levels and goals, which run r08 had not reached, and DRC, LVS,
IR drop (0.44%), gate-level simulation and mutants (93.3% and 100% in
control).

The causes, read from the reports:

- Shift hold. A lane's ``core_active`` leaves it from sample-side
  registers too, and in shift the test clock reached the lanes' sample
  pins about 0.7 ns before the core synchronizer that takes it. The flow
  had put eleven hold buffers into the path, and the functional bound on
  the crossing left no room for more (3.2 ps of setup slack on it in the
  flow). In shift that synchronizer's first stage loads its scan input,
  never its D pin.
- Clock slew. A long leaf of the Ethernet tree (12 loads, 128 ps), the
  leaves that carry the clock units' registers (107 ps) and some core
  leaves of 17 to 19 loads (64 to 66 ps) were too weak.
- Shift port skew. The test clock reaches the five scan muxes over a net
  that repair buffers as data, and it arrived at the core and Ethernet
  muxes up to 0.58 ns after the sample muxes, so the chain ends at the
  clock units' registers came far ahead of the mean.

Commit 350a06c holds the fixes (run r10).

The timing audit
----------------

Run r08's record put the shift audit at about 25 s a port. That was wrong.
The audit times every port twice, before and after the exceptions, at
about one second a query, and run r08 was stopped during its second pass.
This run's audits took 24 to 35 minutes a mode, run side by side.

Own checks before the run
-------------------------

These ran on the same top layout, with the flow's own extraction in place
of the sign-off command's parasitics, before the sign-off run. They are no
substitute for the runs after sign-off (run r10).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state check, top final netlist
     - pass, no control output unknown in 4,000 ns after reset
   * - scan shift, top
     - pass, 136 chains, longest 356 flops
   * - flat timing
     - setup +45.5 ps, hold +9.5 ps, insertion 588.0 ps, skew 69.4 ps,
       ``clk_core`` across the levels 41.8 ps
