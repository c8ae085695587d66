Where the power of release 1.0 goes
===================================

Release 1.0 (layout inputs of 828d24b, built from commit 77c46d1 in an empty build folder) was
rebuilt to ``6_final`` and its workload power read three ways: the sign-off command's power check
(``signoff run --only power,ir``, which passed), the flow's own report at the same activity
(``make power-report``), and the enable and change rates of the workload run on the RTL
(``make workload-activity``). The power check's figure is 304.48 mW, equal to runs/signoff.csv's
304.5 mW, so the rebuild is the released layout. Every memory figure here rests on the macros'
typical-only Liberty and on their stated power, so all of it is an estimate.

By group
--------

``scripts/power_groups.py`` on the power check's instance table. A memory's clock part is its clock
pins' transitions over the workload times the Liberty energy (1.345 pJ a rising and a falling edge on
rclk, wclk and clk); its data part is the rest of its internal and switching power. The stated power
is the 2.0 mW a register file and 1.5 mW a 256x32 macro that the limits give for the IR drop, which
the power check adds to every instance.

=====================  =====  ========  ======  =========  ======  ==========
memories (mW)          count  clock     data    leakage    stated  total
=====================  =====  ========  ======  =========  ======  ==========
alignment buffer       8      60.28     0.07    1.03       16.00   77.38
reference history      8      60.28     0.03    1.03       16.00   77.35
bin tables             8      30.14     0.01    1.03       12.00   43.18
peer windows           8      30.14     0.01    1.03       12.00   43.18
all                    32     180.84    0.12    4.12       56.00   241.09
=====================  =====  ========  ======  =========  ======  ==========

================================================  =======  ========  =========  =======  =======
cells (mW)                                        count    internal  switching  leakage  total
================================================  =======  ========  =========  =======  =======
registers                                         13,763   26.22     3.29       0.028    29.54
combinational                                     51,851   6.60      12.59      0.070    19.26
clock tree: leaf buffers                          557      4.80      5.25       0.003    10.05
clock tree: upper buffers below taps and gates    102      0.93      0.99       0.001    1.92
clock tree: macro buffers                         32       0.34      0.83       0.000    1.17
clock tree: tap buffers                           16       0.33      0.31       0.001    0.64
clock tree: balancing delay cells                 126      0.19      0.12       0.000    0.31
clock tree: branch buffers                        4        0.11      0.10       0.000    0.21
hold buffers                                      884      0.08      0.09       0.000    0.17
clock tree: entry and root                        2        0.04      0.06       0.000    0.10
clock gates                                       8        0.01      0.01       0.000    0.02
all                                                                                      63.39
================================================  =======  ========  =========  =======  =======

The block is 304.48 mW: 248.48 mW of instances and 56.00 mW of stated macro power. The 48 memory
clock pins draw 180.8 mW, 59% of it, at 3.77 mW a pin. The flow's own report at the same activity
reads the instances within 0.3%::

  Group                  Internal  Switching    Leakage      Total
  Sequential            2.622e-02  3.405e-03  2.802e-05  2.965e-02  11.9%
  Combinational         6.696e-03  1.297e-02  6.987e-05  1.973e-02   7.9%
  Clock                 6.751e-03  7.877e-03  4.993e-06  1.463e-02   5.9%
  Macro                 1.809e-01  2.815e-05  4.125e-03  1.851e-01  74.3%
  Total                 2.206e-01  2.428e-02  4.228e-03  2.491e-01 100.0%

Its clock group (14.6 mW) is the tree's buffers and gates, and its macro group has no stated power.

Memory enables on the workload
------------------------------

The workload runs 44,502 core cycles. Rates are the fraction of core edges at which the enable is high,
mean over each use's eight macros (``build/activity/activity.txt``); the sign-off activity of the
netlist's enable pins gives the same duty to three digits.

=====================  ==========================  ===========================================
use                    enable rate                 note
=====================  ==========================  ===========================================
alignment buffer       read 0.000, write 0.250     one pair written a cycle; the workload's trims
                                                   stay under two cycle-words, so the write
                                                   registers serve every read
reference history      read 0.176, write 0.031     one word of four cycles a macro in eight
bin tables             0.037 (write 0.017)         read-modify-write of the bins at each pass end,
                                                   and the peak search
peer windows           0.020 (write 0.012)         windows 0 to 2 only: the workload has three
                                                   chips
=====================  ==========================  ===========================================

Every clock pin toggles every cycle, so 94% of the memory clock energy is spent at edges where the
port is not enabled.

Register groups
---------------

The fraction of core edges at which at least one register of the group loads a new value, which is
the least duty that a clock gate over the group would need, and the existing gates' enable rates.

============================  =====  ======  ================================================
group                         bits   change  gate
============================  =====  ======  ================================================
trim path                     1,844  1.000
history                       580    0.999
correlator tiles 0 to 5       1,106  0.971   one gate a tile, enable 0.971
correlator pass control       1,003  1.000
bin writer                    520    0.045
bin tables (wrapper side)     131    0.054
statistics bank               973    0.064   engine gate, enable 0.066
statistics receiver           244    0.998
statistics sender             488    0.081
statistics slots              677    0.124
statistics solver             123    0.001
statistics indirect read      60     0.001
register file                 279    0.024   configuration gate, enable 0.002
register bridge               230    0.185
============================  =====  ======  ================================================

A register clocked every cycle costs about 2.6 uW with its share of the leaf buffers (29.5 mW of
registers and 10.1 mW of leaf buffers over 13,763 registers, less the leaf share of the macros, which
have buffers of their own). The bin writer, the sender and the slots are the large groups still
clocked every cycle while idle, each worth 1.2 to 1.5 mW.

What was not read
-----------------

The power of release 1.0 was read at the typical corner only, as the power check does. The register
change rates come from the RTL, not the netlist, and count a register that loads its old value as
unchanged.
