================================
Tulameen-LSS integration notes
================================

1. Block
========

``tulameen_lss`` is one flat hard macro on ASAP7, placed three times in the
chip, once per primary colour. Its ports are specified in the interface
datasheet (Tulameen-LSS interface, section 1). It is built with
``LANES`` = 2, the setting chosen from the first synthesis (see the run
record ``runs/2026-12-22-synth-lanes.rst``), and holds eight SRAM macros at
that setting.

2. Clocks
=========

The block needs two clocks, and the chip must provide them as follows.

===========================  ==============================================
Item                         Requirement
===========================  ==============================================
``clk``                      941 ps (1.0625 GHz), from the north-centre pin
``axil_clk``                 1882 ps, ``clk`` divided by two in the chip
                             clock generator, rising edges coinciding with
                             rising edges of ``clk``
Pin-to-pin skew              at most 20 ps between ``clk`` and ``axil_clk``
                             at the block pins, either sign, at every corner
Scan shift                   both clocks at 200 MHz from the tester
===========================  ==============================================

The paths between the two clocks are timed as synchronous paths. The 20 ps of
pin-to-pin skew is added to their uncertainty in the block's constraints, so a
larger skew in the chip is not covered by the block's sign-off.

The block's insertion delays, from the pins to the mean arrival at the port
registers in the sign-off run signoff-f, are given below for run rebuild-a. The chip's clock tree must
allow for them when it times paths that enter or leave the block.

============  ==========  ==========  ==========
Clock         SS          TT          FF
============  ==========  ==========  ==========
``clk``       353.6 ps    261.9 ps    210.9 ps
``axil_clk``  371.2 ps    276.3 ps    223.2 ps
============  ==========  ==========  ==========

3. Resets
=========

``rst_n`` and ``axil_rst_n`` may be asserted and released at any time. Each
must be held low for at least four cycles of its own clock (4 ns and 7.6 ns).
The block synchronizes both edges of each. A core reset alone abandons the
tile in progress, so the receivers of the phase and amplitude streams must
pair tiles by the tile number on ``phase_tuser[8:1]`` and ``amp_tuser[8:1]``
and drop a fragment that ends without ``tlast``.

4. Streams
==========

The source of the target stream must send ``target_tuser[0]`` on the first
beat of every tile and a tile number in ``target_tuser[8:1]``. The block does
not number tiles itself. The port budgets below are those of the
specification, counted from the mean clock arrival at the block's port
registers.

=====================  =================  ===================  ==========
Interface              Budget outside     Driver               Load
=====================  =================  ===================  ==========
``target_*``           470 ps             BUFx4_ASAP7_75t_R    10 fF
``phase_*``            380 ps             BUFx4_ASAP7_75t_R    5 fF
``amp_*``              420 ps             BUFx4_ASAP7_75t_R    5 fF
``axil_*``, ``irq``    850 ps, axil_clk   BUFx4_ASAP7_75t_R    5 fF
=====================  =================  ===================  ==========

5. Power
========

The block supplies are on M9. Signals are routed on M2 to M7 and the power
grid uses M1, M2 and M5 to M9. The static IR drop limit of the specification
is 3% per rail, for the block and the chip grid together. On run rebuild-a
the block drew 63.3 mW at TT over a busy tile of the workload (23.3 mW in
the cells), and its own static drop from the M9 pins was 6.6 mV (0.95%) on
VDD and 6.3 mV (0.90%) on VSS. These figures use the specification's macro power
(3, 4 and 6 mW for each 128x64, 256x64 and 256x128 macro), which rests on
the SRAM abstracts, so they are estimates.

6. Hand-off views
=================

``make views`` writes the GDS, the LEF abstract, SS and FF Liberty models, the
netlist, one SPEF and the SDC of each mode from one routed database into
``build/views``. ASAP7 has one set of extraction rules, so one SPEF serves
both corners. Each Liberty model is written in a session with only its
corner loaded, from the functional SDC without its driving cells. The models
carry no derates or clock uncertainty, and their SRAM timing rests on the
typical-only abstracts.

7. Timing margins
=================

The block's own sign-off on run rebuild-a leaves the following margins,
the worst of both modes.

=====================  ===========  ===========  ===========
Check                  SS           TT           FF
=====================  ===========  ===========  ===========
Setup                  +3.9 ps      +127.2 ps    +179.0 ps
Hold                   +16.4 ps     +10.7 ps     +2.4 ps
Pin slew, worst        305.8 ps     304.8 ps     319.6 ps
=====================  ===========  ===========  ===========

The slew limit is Liberty's 320 ps. Flat timing of a chip with the block's
netlist and SPEF can read hold inside the block a few picoseconds worse
than the block's own run, so the chip's flat timing must be run with both
and not left to the Liberty models alone. A hold miss inside the block found
there is repaired by the block's ECO stage, not at the chip.
