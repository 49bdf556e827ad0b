Clock report
============

Written by scripts/clock_report.py under ``make clock-report`` on the layout of
run rtl-1, from the final netlist with sign-off's extracted parasitics (max RC
at ss, nominal at tt, min RC at ff) and the constraints of each mode. Times are
in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view makes
every figure that involves a macro clock pin an estimate.

22 figures are outside their limits, marked (fail) below. Every figure was read.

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
core_clk   func   ss_100C_1v60  7378   4.391     6.505 (fail)  5.085  1.651 (fail)  1.717 (fail)
core_clk   func   tt_025C_1v80  7378   2.437     3.714 (fail)  2.817  1.021 (fail)  1.178 (fail)
core_clk   func   ff_n40C_1v95  7378   1.556     2.404         1.797  0.684 (fail)  0.823 (fail)
core_clk   shift  ss_100C_1v60  7378   4.391     6.505 (fail)  5.085  1.651 (fail)  1.717 (fail)
core_clk   shift  tt_025C_1v80  7378   2.437     3.714 (fail)  2.817  1.021 (fail)  1.178 (fail)
core_clk   shift  ff_n40C_1v95  7378   1.556     2.404         1.797  0.684 (fail)  0.823 (fail)
lane_clk0  func   ss_100C_1v60  230    2.066     2.568         2.333  0.284         0.849 (fail)
lane_clk0  func   tt_025C_1v80  230    1.161     1.442         1.310  0.159         0.505
lane_clk0  func   ff_n40C_1v95  230    0.772     0.968         0.876  0.115         0.365
lane_clk0  shift  ss_100C_1v60  230    2.066     2.568         2.333  0.284         0.849 (fail)
lane_clk0  shift  tt_025C_1v80  230    1.161     1.442         1.310  0.159         0.505
lane_clk0  shift  ff_n40C_1v95  230    0.772     0.968         0.876  0.115         0.365
lane_clk1  func   ss_100C_1v60  230    2.351     2.814         2.562  0.216         0.992 (fail)
lane_clk1  func   tt_025C_1v80  230    1.313     1.578         1.435  0.127         0.587
lane_clk1  func   ff_n40C_1v95  230    0.866     1.051         0.952  0.093         0.416
lane_clk1  shift  ss_100C_1v60  230    2.351     2.814         2.562  0.216         0.992 (fail)
lane_clk1  shift  tt_025C_1v80  230    1.313     1.578         1.435  0.127         0.587
lane_clk1  shift  ff_n40C_1v95  230    0.866     1.051         0.952  0.093         0.416
lane_clk2  func   ss_100C_1v60  230    2.051     2.545         2.311  0.279         0.868 (fail)
lane_clk2  func   tt_025C_1v80  230    1.151     1.430         1.297  0.157         0.514
lane_clk2  func   ff_n40C_1v95  230    0.762     0.954         0.863  0.112         0.367
lane_clk2  shift  ss_100C_1v60  230    2.051     2.545         2.311  0.279         0.868 (fail)
lane_clk2  shift  tt_025C_1v80  230    1.151     1.430         1.297  0.157         0.514
lane_clk2  shift  ff_n40C_1v95  230    0.762     0.954         0.863  0.112         0.367
lane_clk3  func   ss_100C_1v60  230    1.782     2.182         1.987  0.213         0.710
lane_clk3  func   tt_025C_1v80  230    1.006     1.226         1.118  0.114         0.422
lane_clk3  func   ff_n40C_1v95  230    0.672     0.824         0.750  0.082         0.305
lane_clk3  shift  ss_100C_1v60  230    1.782     2.182         1.987  0.213         0.710
lane_clk3  shift  tt_025C_1v80  230    1.006     1.226         1.118  0.114         0.422
lane_clk3  shift  ff_n40C_1v95  230    0.672     0.824         0.750  0.082         0.305
reg_clk    func   ss_100C_1v60  1368   2.214     3.652         2.949  1.205         0.492
reg_clk    func   tt_025C_1v80  1368   1.242     2.040         1.644  0.668         0.313
reg_clk    func   ff_n40C_1v95  1368   0.828     1.338         1.082  0.424         0.227
reg_clk    shift  ss_100C_1v60  1368   2.214     3.652         2.949  1.205         0.492
reg_clk    shift  tt_025C_1v80  1368   1.242     2.040         1.644  0.668         0.313
reg_clk    shift  ff_n40C_1v95  1368   0.828     1.338         1.082  0.424         0.227
=========  =====  ============  =====  ========  ============  =====  ============  ============

Balance figure
--------------

The LDPC decoder and the grant block balance their trees to the mean core_clk
insertion delay in functional mode, and the core_clk port budgets count from it.

============  =============================
Corner        Mean core_clk insertion delay
============  =============================
ss_100C_1v60  5.085
tt_025C_1v80  2.817
ff_n40C_1v95  1.797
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
lane0 wr_ptr_gray  func   0.941     0.480     0.310     0.489      0.266      0.178
lane0 wr_ptr_gray  shift  0.941     0.480     0.310     0.489      0.266      0.178
lane0 rd_ptr_gray  func   1.068     0.552     0.351     0.710      0.407      0.269
lane0 rd_ptr_gray  shift  1.068     0.552     0.351     0.710      0.407      0.269
lane1 wr_ptr_gray  func   0.940     0.488     0.319     0.450      0.248      0.167
lane1 wr_ptr_gray  shift  0.940     0.488     0.319     0.450      0.248      0.167
lane1 rd_ptr_gray  func   1.027     0.528     0.339     0.726      0.417      0.279
lane1 rd_ptr_gray  shift  1.027     0.528     0.339     0.726      0.417      0.279
lane2 wr_ptr_gray  func   1.037     0.544     0.355     0.517      0.291      0.195
lane2 wr_ptr_gray  shift  1.037     0.544     0.355     0.517      0.291      0.195
lane2 rd_ptr_gray  func   1.153     0.603     0.389     1.228      0.669      0.419
lane2 rd_ptr_gray  shift  1.153     0.603     0.389     1.228      0.669      0.419
lane3 wr_ptr_gray  func   0.901     0.458     0.299     0.378      0.203      0.137
lane3 wr_ptr_gray  shift  0.901     0.458     0.299     0.378      0.203      0.137
lane3 rd_ptr_gray  func   1.155     0.567     0.347     0.704      0.399      0.262
lane3 rd_ptr_gray  shift  1.155     0.567     0.347     0.704      0.399      0.262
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
0     func   0.288    0.147    0.090
0     shift  0.288    0.147    0.090
1     func   0.283    0.144    0.088
1     shift  0.283    0.144    0.088
2     func   0.298    0.152    0.092
2     shift  0.298    0.152    0.092
3     func   0.292    0.149    0.091
3     shift  0.292    0.149    0.091
4     func   0.285    0.146    0.089
4     shift  0.285    0.146    0.089
5     func   0.285    0.146    0.089
5     shift  0.285    0.146    0.089
6     func   0.296    0.151    0.092
6     shift  0.296    0.151    0.092
7     func   0.326    0.166    0.100
7     shift  0.326    0.166    0.100
8     func   0.299    0.152    0.092
8     shift  0.299    0.152    0.092
9     func   0.308    0.159    0.096
9     shift  0.308    0.159    0.096
====  =====  =======  =======  =======
