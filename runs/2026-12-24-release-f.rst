==================================
Run release-f of 24 December 2026
==================================

1. Run
======

Run release-f is the release build: ``make signoff NUM_CORES=7
ROUTE_CORES=12`` in a clean clone of commit ``b60599d``, with an empty build
folder, started 24 December 2026 at 15:06 UTC. It runs the whole chain of
the committed Makefile: synthesis, floorplan, placement, clock trees,
global and detailed routing, GDS, the three ECO rounds with their two swap
stages (final variant ``eco5``), the hand-off views, the own checks, the
complete sign-off run and the views check.

This record holds what the run had written when it was committed. The run
had not ended, so it gives no sign-off verdict, and version 1.0 is not
declared from it.

========================  ==================================================
Item                      Value
========================  ==================================================
Checkout                  ``b60599d``, clean clone, started 15:06 UTC
Thread counts             7, and 12 for detailed routing and the ECO rounds
Earlier run with the      release-c (``make signoff`` at the same thread
same stages before the    counts in a clean checkout of ``6510ac1``); no
ECO                       input of synthesis to detailed routing changed
                          between the two commits
========================  ==================================================

2. Repeatability
================

Each database that release-f had written by the commit was compared by
SHA-256 with the database of the same name from release-c's build:

============================  ======================  ==========
Database                      release-f               release-c
============================  ======================  ==========
``1_2_yosys.v``               ``7d034b861045c9db``    equal
``2_4_floorplan_pdn.odb``     ``a613c735f53b63d5``    equal
``3_3_place_gp.odb``          ``f830a6b1b6171585``    equal
``3_5_place_dp.odb``          ``92cb95bddfa2e5b1``    equal
``4_1_cts.odb``               ``8b6aae10d8e4d6ef``    equal
============================  ======================  ==========

(first 16 hexadecimal digits.) The flow repeats exactly at these thread
counts from synthesis through the clock trees. The ECO rounds of release-f
run the current ECO script (SPEF read before the SDC, capacitance pass, no
gate cloning) from the first round on, which release-c, release-d and
release-e did not, so its final database is expected to differ from
release-e's.

3. What follows
===============

The run's own ``signoff run`` compares the committed views in ``release/``
(release-e's) with its build, and the Liberty models will differ, so its
``rebuilt`` check is expected to fail there. The views of release-f are
then copied into ``release/`` by ``make release-views`` and committed, and
the complete ``signoff run --record`` and ``signoff run --release`` run on
release-f's database from a checkout of that commit, which differs from
``b60599d`` only in generated views and records.
