Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run eco-3p, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

46 figures are outside their limits, marked (fail) below. Every figure was read.

Insertion delay and skew
------------------------

Each flop and macro clock pin of a clock is a sink. Earliest and latest are the
extremes of the early and late arrivals, the mean takes each sink midway between
the two, and skew is the larger spread of the late or the early arrivals. Slew is the
worst over every pin of the tree. The limits are 3.0 ns of insertion delay on core_clk,
a skew of 0.6 ns on core_clk and 0.5 ns on each lane clock, and the SDC's 0.75 ns of
slew on every clock.

=========  =====  ============  =====  ========  ============  =====  ============  ============
Clock      Mode   Corner        Sinks  Earliest  Latest        Mean   Skew          Slew
=========  =====  ============  =====  ========  ============  =====  ============  ============
core_clk   func   ss_100C_1v60  7358   4.448     8.207 (fail)  5.141  3.290 (fail)  6.750 (fail)
core_clk   func   tt_025C_1v80  7358   2.485     4.985 (fail)  2.839  2.238 (fail)  4.803 (fail)
core_clk   func   ff_n40C_1v95  7358   1.597     3.337 (fail)  1.821  1.571 (fail)  3.416 (fail)
core_clk   shift  ss_100C_1v60  7358   4.448     8.207 (fail)  5.141  3.290 (fail)  6.750 (fail)
core_clk   shift  tt_025C_1v80  7358   2.485     4.985 (fail)  2.839  2.238 (fail)  4.803 (fail)
core_clk   shift  ff_n40C_1v95  7358   1.597     3.337 (fail)  1.821  1.571 (fail)  3.416 (fail)
lane_clk0  func   ss_100C_1v60  230    2.815     3.719         3.315  0.608 (fail)  1.678 (fail)
lane_clk0  func   tt_025C_1v80  230    1.579     2.062         1.845  0.317         1.156 (fail)
lane_clk0  func   ff_n40C_1v95  230    1.015     1.320         1.183  0.199         0.814 (fail)
lane_clk0  shift  ss_100C_1v60  230    2.815     3.719         3.315  0.608 (fail)  1.678 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.579     2.062         1.845  0.317         1.156 (fail)
lane_clk0  shift  ff_n40C_1v95  230    1.015     1.320         1.183  0.199         0.814 (fail)
lane_clk1  func   ss_100C_1v60  230    3.818     4.468         4.162  0.248         2.795 (fail)
lane_clk1  func   tt_025C_1v80  230    2.190     2.565         2.387  0.144         1.943 (fail)
lane_clk1  func   ff_n40C_1v95  230    1.387     1.626         1.512  0.093         1.379 (fail)
lane_clk1  shift  ss_100C_1v60  230    3.818     4.468         4.162  0.248         2.795 (fail)
lane_clk1  shift  tt_025C_1v80  230    2.190     2.565         2.387  0.144         1.943 (fail)
lane_clk1  shift  ff_n40C_1v95  230    1.387     1.626         1.512  0.093         1.379 (fail)
lane_clk2  func   ss_100C_1v60  230    3.941     4.827         4.423  0.471         3.262 (fail)
lane_clk2  func   tt_025C_1v80  230    2.323     2.838         2.603  0.270         2.359 (fail)
lane_clk2  func   ff_n40C_1v95  230    1.473     1.796         1.647  0.168         1.709 (fail)
lane_clk2  shift  ss_100C_1v60  230    3.941     4.827         4.423  0.471         3.262 (fail)
lane_clk2  shift  tt_025C_1v80  230    2.323     2.838         2.603  0.270         2.359 (fail)
lane_clk2  shift  ff_n40C_1v95  230    1.473     1.796         1.647  0.168         1.709 (fail)
lane_clk3  func   ss_100C_1v60  230    3.452     4.306         3.936  0.491         2.328 (fail)
lane_clk3  func   tt_025C_1v80  230    1.963     2.424         2.223  0.255         1.611 (fail)
lane_clk3  func   ff_n40C_1v95  230    1.243     1.527         1.403  0.153         1.127 (fail)
lane_clk3  shift  ss_100C_1v60  230    3.452     4.306         3.936  0.491         2.328 (fail)
lane_clk3  shift  tt_025C_1v80  230    1.963     2.424         2.223  0.255         1.611 (fail)
lane_clk3  shift  ff_n40C_1v95  230    1.243     1.527         1.403  0.153         1.127 (fail)
reg_clk    func   ss_100C_1v60  1368   2.755     3.805         3.207  0.761         0.789 (fail)
reg_clk    func   tt_025C_1v80  1368   1.551     2.125         1.798  0.411         0.522
reg_clk    func   ff_n40C_1v95  1368   1.023     1.384         1.182  0.253         0.379
reg_clk    shift  ss_100C_1v60  1368   2.755     3.805         3.207  0.761         0.789 (fail)
reg_clk    shift  tt_025C_1v80  1368   1.551     2.125         1.798  0.411         0.522
reg_clk    shift  ff_n40C_1v95  1368   1.023     1.384         1.182  0.253         0.379
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.141
tt_025C_1v80  2.839
ff_n40C_1v95  1.821
============  =============================

Gray-coded pointers
-------------------

Delay runs from the clock pin of a pointer bit to the D pin of its first synchronizer
flop, at most 5.0 ns, and spread is the difference between the latest and earliest
arrival over the five bits, at most 1.5 ns. The write pointer of each lane crosses into
core_clk and the read pointer into the lane clock.

=================  =====  ========  ========  ========  =========  =========  =========
Bus                Mode   Delay ss  Delay tt  Delay ff  Spread ss  Spread tt  Spread ff
=================  =====  ========  ========  ========  =========  =========  =========
lane0 wr_ptr_gray  func   0.908     0.464     0.303     0.488      0.267      0.176
lane0 wr_ptr_gray  shift  0.908     0.464     0.303     0.488      0.267      0.176
lane0 rd_ptr_gray  func   1.080     0.512     0.306     0.738      0.368      0.225
lane0 rd_ptr_gray  shift  1.080     0.512     0.306     0.738      0.368      0.225
lane1 wr_ptr_gray  func   0.917     0.466     0.302     0.617      0.341      0.220
lane1 wr_ptr_gray  shift  0.917     0.466     0.302     0.617      0.341      0.220
lane1 rd_ptr_gray  func   1.067     0.526     0.320     0.777      0.420      0.271
lane1 rd_ptr_gray  shift  1.067     0.526     0.320     0.777      0.420      0.271
lane2 wr_ptr_gray  func   0.936     0.483     0.316     0.643      0.369      0.240
lane2 wr_ptr_gray  shift  0.936     0.483     0.316     0.643      0.369      0.240
lane2 rd_ptr_gray  func   1.071     0.545     0.341     0.879      0.485      0.319
lane2 rd_ptr_gray  shift  1.071     0.545     0.341     0.879      0.485      0.319
lane3 wr_ptr_gray  func   0.939     0.484     0.316     0.588      0.328      0.214
lane3 wr_ptr_gray  shift  0.939     0.484     0.316     0.588      0.328      0.214
lane3 rd_ptr_gray  func   1.292     0.626     0.383     0.885      0.461      0.298
lane3 rd_ptr_gray  shift  1.292     0.626     0.383     0.885      0.461      0.298
=================  =====  ========  ========  ========  =========  =========  =========

Capture registers against clk1
------------------------------

The lead is the arrival of clk1 at a bank's macro less the latest arrival at that
bank's capture registers, late against late and early against early, whichever is
smaller. It must be at least 0.05 ns at every corner, because the macro does not
hold dout1.

====  =====  =======  =======  =======
Bank  Mode   Lead ss  Lead tt  Lead ff
====  =====  =======  =======  =======
0     func   0.294    0.149    0.088
0     shift  0.294    0.149    0.088
1     func   0.279    0.142    0.087
1     shift  0.279    0.142    0.087
2     func   0.287    0.145    0.087
2     shift  0.287    0.145    0.087
3     func   0.287    0.146    0.089
3     shift  0.287    0.146    0.089
4     func   0.281    0.144    0.088
4     shift  0.281    0.144    0.088
5     func   0.286    0.146    0.089
5     shift  0.286    0.146    0.089
6     func   0.286    0.145    0.089
6     shift  0.286    0.145    0.089
7     func   0.283    0.144    0.088
7     shift  0.283    0.144    0.088
8     func   0.289    0.147    0.090
8     shift  0.289    0.147    0.090
9     func   0.329    0.167    0.100
9     shift  0.329    0.167    0.100
====  =====  =======  =======  =======
