Release 2.3
===========

Release 2.3 is the grade's new base layout for the chip's next stepping: release 2.2's change folded
into the RTL, the three idle register groups gated, and the clock tree's late branch fixed at its cause.
``signoff run signoff/ventnor_ila_1600.toml --release`` ran on the build of ``make signoff`` in a new
clone of commit 0f29126 (*Sign-off of release 2.3 from a new checkout*), with the checkout brought to
commit b4c77e9, which holds that run's record and the open items in tb/pending. It took 22 min 21 s::

  PASS  record       20 of 20 items passed, 0 s
  PASS  faults       28 of 28 items passed, 275 s
  SIGNOFF PASS ventnor_ila_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.2 against release 2.3
-------------------------------

=========================================  =========================  =========================
figure                                     release 2.2                release 2.3
=========================================  =========================  =========================
ports, function, register map, ID          0x1A11_0003                unchanged
latency, throughput                        9 cycles, 12.8 GS/s        9 cycles, 12.8 GS/s
sign-off                                   PASS (ECO configuration)   PASS, 30 checks
setup func SS, hold FF                     +8.7 ps, +6.7 ps           +18.2 ps, +6.8 ps
workload power (goal)                      152.73 mW (153.0)          149.27 mW (149.5)
insertion, skew with macro pins            294.2 ps, 27.3 ps          273.0 ps, 27.8 ps
worst internal setup end (flow)            +44.3 ps                   +26.6 ps
port ends under 10 ps                      (bar 5 ps) none            10
port registers off the mean                9.5 ps                     11.9 ps
SLVT share                                 17.9%                      6.2%
synthesized cells, placed instances        62,219, 72,072             65,110, 74,930
hold buffers                               1,238                      1,104
clock gates on register groups             8                          11
spare cells                                1,804 (11 used)            2,050
model check, worst difference              3.97 ps                    2.65 ps
planted faults                             22 (ECO configuration)     28
CI entry point from a new clone            not timed                  18 min 5 s
=========================================  =========================  =========================

Three of the release's own targets are missed and stand in tb/pending with their figures and causes:
the port ends (runs/route-14-port-windows-2.3.rst), the peer link input registers' offset from the mean
(11.9 ps against 10 ps) and the worst internal setup end (+26.6 ps against +40 ps). The release is
therefore not fully signed off. After the release run, tb/pending gained its third row, the internal
setup end; the run had the first two.
