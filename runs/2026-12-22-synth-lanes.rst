==============================================
Run 2026-12-22 synth-lanes: choice of LANES
==============================================

The first synthesis of the full RTL was run at both legal lane counts with the
flow's synthesis settings of that commit (``make synth`` with
``VERILOG_TOP_PARAMS="LANES 4"`` and ``"LANES 2"``, LVT cells, no ABC, slow
corner). The counts below are read from ``synth_stat.txt`` of each run.

The following table compares the two settings.

=================================  ===========  ===========
Figure                             LANES = 4    LANES = 2
=================================  ===========  ===========
Cells                              133,882      96,712
Cells less buffers and inverters   107,811      79,318
Flip-flops                         23,205       15,337
Clock gates                        8            6
Macros                             10           8
Area incl. macros (um2)            26,292       21,130
=================================  ===========  ===========

Both settings exceed the estimate of about 50,000 placed cells. LANES = 2 is
nearer to it, so the default of ``LANES`` in ``tulameen_lss`` was set to 2.
The estimate was low mainly in three places: a lane holds about 4,000
flip-flops (three row buffers of 2,511 flip-flops, the partial-sum and error
pipelines), against 3,200 planned; the divider takes about 15,000 cells for
four quotients a cycle, against 4,000 planned; and synthesis without ABC maps
adders to plain gates.

At LANES = 2 the two mesh banks are ``fakeram_256x64`` macros, the iteration
bound is 1024 / 2 + 48 = 560 cycles, and a smoke run of the whole top measured
556 cycles for the longest iteration and 8,256 for the whole relaxation,
bit-exact on all vector cases. The test vectors in ``tests/cases`` are now
written for LANES = 2, and those for LANES = 4 stand in ``tests/cases_l4``.

Not done in this run: placement, timing and any area reduction.
