==================================
Run release-g of 25 December 2026
==================================

1. Run
======

Run release-g repeats the release build with the stamped ECO stages: ``make
signoff NUM_CORES=7 ROUTE_CORES=12`` in a clean clone of commit
``6d994fb``, with an empty build folder, started 25 December 2026 at
05:47 UTC. No input of synthesis, floorplan, placement, clock trees,
routing or the ECO scripts differs from ``b60599d``, from which run
release-f (version 1.0) was built, so every database is expected to equal
release-f's. The Makefile differs in the stamps of the ECO rounds and swap
stages (``stage.stamp``), which let a stopped ``make signoff`` resume by
the same command. The run was started to show both.

At 10:15 UTC the run had ended synthesis through GDS and the first ECO
round, with the stamp of that round written, and was in the second round.
The rounds after it, the views, the own checks, the sign-off run and the
views check had not run when this record was written. The run goes on in
its checkout, and a stop is resumed by the same ``make signoff
NUM_CORES=7 ROUTE_CORES=12`` there: the stages to GDS are then up to date,
and the first round's stamp matches, so that the run continues at the
second round.

=========================  ================================================
Stage                      Ended (UTC)
=========================  ================================================
Synthesis to placement     06:33
Clock trees                06:48
Global route               07:29
Detailed route             08:40 (4,155 s, 0 violations)
GDS and loop slack         08:54
ECO round one, repair      09:25
ECO round one, route       09:58 (0 violations)
ECO round one, GDS, loop   10:14 (stamp written)
=========================  ================================================

2. Repeatability
================

Each database that release-g had written by 10:15 UTC was compared by
SHA-256 with the file of the same name from release-f's build:

============================  ======================  ==========
File                          release-g               release-f
============================  ======================  ==========
``1_2_yosys.v``               ``7d034b861045c9db``    equal
``2_4_floorplan_pdn.odb``     ``a613c735f53b63d5``    equal
``3_3_place_gp.odb``          ``f830a6b1b6171585``    equal
``3_5_place_dp.odb``          ``92cb95bddfa2e5b1``    equal
``4_1_cts.odb``               ``8b6aae10d8e4d6ef``    equal
``5_1_grt.odb``               ``3fe42da8326586eb``    differs
``5_2_route.odb``             ``9f31f1c2472702c0``    equal
``6_final.odb``               ``be9b31f47a81884f``    equal
``6_final.def``               ``3884bb563e238526``    equal
``6_final.v``                 ``3f26b0328f64e61d``    equal
``6_loop_slack.rpt``          ``bd68191672795562``    equal
``eco/6_0_eco.odb``           ``e26948e3c11a67c2``    equal
``eco/6_final.odb``           ``458b0e4c69d7124b``    equal
``eco/6_final.def``           ``82c8f2a3625f81c9``    equal
``eco/6_final.v``             ``6615c4c8ec055ee3``    equal
``eco/6_loop_slack.rpt``      ``5b59f254e21967fe``    equal
============================  ======================  ==========

(first 16 hexadecimal digits.) The global-route database differs from
release-f's in 4 of 122,031,063 bytes, as release-f's did from
release-c's, and its log is the same line for line but for run times. The
final SPEF and GDS of the base variant differ only in their dates: with
the SPEF's ``*DATE`` line left out, and with the GDS's library and
structure dates set to zero, both equal release-f's (``705d1f79311e930e``
and ``605c99d3935ea95d``). The first ECO round's repair gave the same
counts and messages as release-f's (27 slew violations found by design
repair, 132 setup endpoints with 4 buffers, 580 hold endpoints with 310
hold buffers). Its SPEF equals release-f's without the ``*DATE`` line
(``04317c308499fcec``), and its loop slack is release-f's:

.. code-block:: text

   slow  lane 0   32 loop registers  worst setup slack   153.99 ps  met
   slow  lane 1   32 loop registers  worst setup slack   147.89 ps  met
   fast  lane 0   32 loop registers  worst setup slack   500.44 ps  met
   fast  lane 1   32 loop registers  worst setup slack   502.39 ps  met
   loop slack: pass (build/flow/results/asap7/tulameen_lss/eco/6_final.odb)

The log of the run shows the stamps at work: before the first round,
``stage_stamp: no stamp build/flow/results/asap7/tulameen_lss/eco/stage.stamp``,
after which the round ran and wrote its stamp.

3. Not run
==========

The second and third ECO rounds, both swap stages, the views, the own
checks, the complete sign-off run and the views check of release-g had not
run by this record, so it gives no sign-off figure, and whether its final
database equals release-f's is not known. A resumed ``make signoff`` in a
checkout whose stamps match was not yet seen to skip a real ECO round;
the skipping was tried only on scratch files, where a second make skipped
every stamped stage and a changed output or thread count ran the stage
again.
