Runs
====

Each row is one run of the flow on the full design, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold, with estimated parasitics and ideal clocks.
Overflow is the global router's total on a scratch copy of the placed
database (its report lists at most 10,000 tiles a direction, so the figure
is a lower bound). No run has reached routing, so no DRC count exists yet.

=========  ========  ===========  ======================  =========  ==========  ========  ===  ================
Run        RTL       Stage        core_clk WNS / TNS      Hold WNS   Overflow    Area      DRC  Record
=========  ========  ===========  ======================  =========  ==========  ========  ===  ================
place-1    d2d6368   detail place -3.769 / -88.41 ns      +0.013 ns  25,576 +    3.532     n/a  place-1.rst
place-2    381718a   detail place +1.531 / 0 ns           +0.014 ns  26,663 +    3.526     n/a  place-2.rst
=========  ========  ===========  ======================  =========  ==========  ========  ===  ================

Area is the design area after repair in mm2, macros included.
