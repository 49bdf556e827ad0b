synth-fsm: state encoding and the rtl check
===========================================

Sign-off's rtl check on the route-5 layout found 336 registers whose next
state differs from the RTL, and one whose reset differs, while the bench
passed on both netlists. The same figures came from the synthesized netlist
alone, read into a database without placement, so the layout had no part in
them::

   fail registers: 336 of 10382 registers' next states differ from the RTL: u_read_side.u_grant_queue.fill[0], ...
   fail resets: 1 of 10259 registers' resets and sets differ from the RTL: u_read_side.u_walker.state[0]
   note: 10 registers of the final netlist have no partner: ..., u_read_side.u_walker.state[2], u_read_side.u_walker.state[3]

Every differing register lies in the walker or the grant queue. The queue
pops on the walker's state, and the walker's registers load in its SETUP
state or advance in WALK. Yosys had extracted ten state machines and
recoded them to one-hot: the walker's state, the table hand-over's state, and
each lane receiver's state and slip position. The walker's two-bit state
became four flip-flops, of which state[0] and state[1] kept the RTL's names
with another meaning, and state[0] (IDLE) became a set flip-flop. The check
paired the other recoded registers with the RTL, but it left the walker's
state[2] and state[3] without a partner, and the registers that decode the
walker's state differed.

Synthesis now runs without FSM extraction (``-nofsm`` in SYNTH_ARGS), which
keeps every state register in the RTL's encoding. The other registers without
a partner (the walker's position and entry address arrays, renamed or merged
by synthesis) are paired by the check without any setting.

======================================  ==================  ==================
Figure                                  one-hot recoding    -nofsm
======================================  ==================  ==================
rtl check items passed                  4 of 6              7 of 7
registers whose next state differs      336 of 10,382       0
registers whose reset differs           1 (walker state)    0
points undecided by proof               99                  86 of 31,848
cells after synthesis                   47,934              47,769
flip-flops                              10,246              10,227
======================================  ==================  ==================

The rtl check of the new synthesis ran on a database read from the
synthesized netlist alone, because no layout has been built from it. The 86
points that rest on 20,000 random cycles are 64 bits of elastic buffer words
and 22 bits of read-side tags and walker counts. The bench passes on the RTL
(20 of 20 items, drain_cycles 3,464), and gatesim passes on the new netlist
(24 of 24 items), with the same database standing in for the final netlist.

Sign-off's equiv check between the route-5 layout and the new synthesis fails
on the same recoding (2,522 of 10,227 registers and 10 resets), all in the
lane receivers, the table hand-over and the read side, where the ten state
machines stand. The timing of the new netlist has not been run.
