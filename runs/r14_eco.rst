Run r14: ECO of release 1.0's top
=================================

The lane FIFO fix changes the top's framer and crossbar only. We took it
into release 1.0's routed top as a functional ECO, in a working build of
the commits between 4c491ea and e211736. Each attempt rebuilt the ECO
stages (``make LEVEL=iqc_top final``, under 3 minutes) on the same start
database, which is release 1.0's top built again from ``rtl/`` with
``eco/release_1.0/`` in place of the changed files. Its ``final.def`` equals
release 1.0's byte for byte, and the lane is release 1.0's, byte for byte.

Attempts
--------

1. Bank offset of L for lane L, whole cones copied. The offset moves words
   between the even and odd banks of a set, so every slot of lanes 1 and 3
   changes its word and row selects: 1,111 register inputs changed, 3,170
   cone cells were copied and 2,834 cells swept. The 3,565 new cells were
   placed 9.6 um from their targets on average (34.0 um at most). The
   incremental global route of 7,774 nets left an overflow of 50,527, with
   4% of the die over capacity, up to 267% near (173.3, 226.9) um, and
   stopped on congestion. We did not try to
   route it further and changed the fix instead (specification, Lane FIFO
   depth): odd lanes two banks on, which keeps each entry's even and odd
   bank.
2. Offset of 2 for odd lanes, whole cones copied. 295 register inputs
   changed (framer ``tail`` 208, ``q_wr_data`` 48, the crossbar's want
   bits of lanes 1 and 3, the pace), 534 cone cells, 519 swept, 929 new
   cells placed 3.2 um from their targets on average. The routed ECO had no
   violation, but setup missed by 286.3 ps, and by 153.2 ps after repair.
   The worst path ran from ``u_framer.cycle[1]`` through a copy of the
   byte-keep compare, which the start already has, to a weak OAI22 with a
   214 ps slew into ``u_framer.tail[106]``.
3. Cones end at nets that the start already has, found by the simulated
   values of both netlists (or their complement, through a new inverter).
   352 cone cells, 73 start nets taken as they are, 461 swept, 797 nets
   routed again. Setup -79.2 ps routed and +45.2 ps after repair. The
   sign-off command passed frozen, equiv, slack and placement, and failed
   electrical: 283 pins over the 320 ps slew limit at SS, the worst at
   464 ps, on the row-half selects that each drive about 64 data bits.
4. Slew repair of the ECO's nets, with the start's cells and untouched
   nets held. 322 pins over before repair, none after, setup +72.9 ps. The
   frozen check failed: legalization after repair shifted 16 start cells by
   one or two sites (0.05 to 0.11 um).
5. As 4, with every start cell also locked through both repairs and the
   legalization. Repair added or sized 1,182 ECO cells and routed 1,475
   nets again with no violation. The stage report gave setup +61.0 ps,
   hold +16.4 ps, clock slew 38.1 ps and no pin over its slew limit, and
   the sign-off command passed frozen (7 of 7) and equiv (6 of 6).

Run r15 built attempt 5 (commit e211736) from a clean checkout. Its top
failed the sign-off command's parasitics check on 15 nets, every one of
them on a pin of the new pace flops. The ECO had named those flops
``u_framer.pace[0]$_DFFE_PP_``, with bare brackets, where every other flop
of the layout has escaped ones, so the extracted parasitics did not reach
their pins. With the names escaped (commit a87af2f) the layout is otherwise
the same, and run r16 builds it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - attempt
     - changed inputs
     - cone cells
     - swept
     - routed setup
     - after repair
     - sign-off
   * - 1
     - 1,111
     - 3,170
     - 2,834
     - not routed
     - not run
     - not run
   * - 2
     - 295
     - 534
     - 519
     - -286.3 ps
     - -153.2 ps
     - not run
   * - 3
     - 295
     - 352
     - 461
     - -79.2 ps
     - +45.2 ps
     - electrical fails (slew)
   * - 4
     - 295
     - 352
     - 461
     - -79.2 ps
     - +72.9 ps
     - frozen fails (16 start cells moved)
   * - 5
     - 295
     - 352
     - 461
     - -79.2 ps
     - +61.0 ps
     - frozen and equiv pass

Not checked here: the sign-off command's routing, drc, lvs, power and ir
checks, which run r15 runs on the same layout.
