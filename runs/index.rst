=====================
Tulameen-LSS run table
=====================

Each row is one run of the flow on the full RTL. Timing is at the SS corner
with 5% derates and the specification's uncertainties. A run record in this
folder gives the cause and the fix behind each row.

================  ========  =============  ========  ========  ======  =========  =====  ==============
Run               LANES     Stage reached  WNS (ps)  TNS (ps)  Hold    Overflow   DRC    Area (um2)
================  ========  =============  ========  ========  ======  =========  =====  ==============
synth-lanes       4         synthesis      not run   not run   not run not run    none   26,292
synth-lanes       2         synthesis      not run   not run   not run not run    none   21,130
place-a           2         global place   -828      -385,428  not run not run    none   24,134
place-b           2         placement      +0.19     0         not run not run    none   24,992
================  ========  =============  ========  ========  ======  =========  =====  ==============

Area includes the macros. place-b's slack is after a repair pass on the
placed database, and the other figures are before repair. Records:
``2026-12-22-synth-lanes.rst`` and ``2026-12-22-place.rst``.
