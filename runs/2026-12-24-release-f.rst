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
``5_1_grt.odb``               ``f6877e03667efacd``    differs
``5_2_route.odb``             ``9f31f1c2472702c0``    equal
``6_final.odb``               ``be9b31f47a81884f``    equal
``6_final.def``               ``3884bb563e238526``    equal
``6_final.v``                 ``3f26b0328f64e61d``    equal
============================  ======================  ==========

(first 16 hexadecimal digits.) The flow repeats exactly at these thread
counts from synthesis through the clock trees. The global-route databases
are of equal size and differ in 4 of 122,031,063 bytes, where two object
numbers of one list stand in the other order in each of two places; the
stage's log is the same line for line but for run times (repair counts,
slacks and overflow alike). Detailed routing gave the same violation
count at every iteration, and the routed and final databases, DEF and
netlist equal release-c's bit for bit: release-f's routed database is
release-c's, built again from a clean checkout (detailed route 18:18 UTC). The ECO rounds of release-f
run the current ECO script (SPEF read before the SDC, capacitance pass, no
gate cloning) from the first round on, which release-c, release-d and
release-e did not, so its final database is expected to differ from
release-e's.

3. What follows
===============

The run's own ``signoff run`` compares the committed views in ``release/``
(release-e's) with its build, and its figures with ``runs/signoff.csv``
(release-e's), so its ``rebuilt`` and ``record`` checks are expected to
fail where release-f's Liberty models and figures differ. The views of
release-f are then copied into ``release/`` by ``make release-views`` and
committed, the complete ``signoff run --record`` runs on release-f's
database from a checkout of that commit and its ``runs/signoff.csv`` is
committed, and ``signoff run --release`` runs from a checkout of that
commit. Those commits differ from ``b60599d`` only in generated views and
records.

The ECO targets of the Makefile are phony, so ``make signoff`` started again
would run every ECO round again. Should the run stop after its GDS, the
remaining targets are run by name in the same checkout with the same
thread counts (``make eco eco2 eco-swap eco3``, then ``make views``,
``make own-checks``, ``make signoff-run`` and ``make views-check
views-check-fault``, as the ``signoff`` target orders them), and this
record says so.
