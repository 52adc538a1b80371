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
is 3% per rail, for the block and the chip grid together. The block's own
share is stated in the sign-off record once the block has been routed. The
macro power used for that figure (3, 4 and 6 mW for each 128x64, 256x64 and
256x128 macro) rests on the SRAM abstracts, so it is an estimate.

6. Hand-off views
=================

``make views`` writes the GDS, the LEF abstract, SS and FF Liberty models, the
netlist, the SPEF at each corner and the SDC of each mode from one routed
database. No view has been handed off yet, because the block has not yet been
routed.
