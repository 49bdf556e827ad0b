Runs
====

Each row is one run of the flow on the full design, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold, with estimated parasitics and ideal clocks.
Overflow is the global router's total on a scratch copy of the placed
database. No run has reached detailed routing, so no DRC count exists yet.

=========  ========  ============  =====================  =========  ========  =====  ===  ==============
Run        RTL       Stage         core_clk WNS / TNS     Hold WNS   Overflow  Area   DRC  Record
=========  ========  ============  =====================  =========  ========  =====  ===  ==============
place-1    d2d6368   detail place  -3.769 / -88.41 ns     +0.013 ns  see note  3.532  n/a  place-1.rst
place-2    381718a   detail place  +1.531 / 0 ns          +0.014 ns  see note  3.526  n/a  place-2.rst
place-3    381718a   detail place  +1.233 / 0 ns          +0.012 ns  83,390    3.532  n/a  placement.rst
=========  ========  ============  =====================  =========  ========  =====  ===  ==============

Area is the design area after repair in mm2, macros included. The global
routes of place-1 and place-2 ran with the router's default layers, which
include met5, so their congestion is not comparable. Both ended with
congestion, nearly all of it over the macro rows.
