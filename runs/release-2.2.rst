Release 2.2
===========

Release 2.2 is release 2.1's routed block changed in metal alone, so that a correlation window starts
only in a core cycle in which CONTROL.corr_enable holds 1 and takes LAG_BASE, INT_LENGTH and SCALE as
the registers hold them then; ID reads 0x1A11_0003. The change is ``eco/rtl.patch`` and
``eco/tests.patch`` on a copy of release 2.1's sources and the metal-only stage of ``make eco-metal``
on release 2.1's routed block (runs/eco-04-window-start-metal.rst). Its routed database is the
hand-off.

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit 4e2cc89 with an empty build folder
and gave SIGNOFF PASS for both configurations (runs/signoff-11-release-2.2.rst). runs/signoff.csv holds
the rows of both, and ``signoff run signoff/ventnor_ila_1600_eco1.toml --release`` on that build
passed with the record committed at 1c98d07: SIGNOFF PASS, 31 checks, record 20 of 20 equal, 22 faults caught, in 16 min 2 s.

Release 2.1 against release 2.2
-------------------------------

Each figure is sign-off's, from the run of each configuration, except the SLVT share, the insertion and
skew with the macro clock pins and the port registers' offset (the own scripts), and the worst port end
of each class, which ``scripts/port_windows.tcl`` read on each layout with sign-off's parasitics under
the func constraints. Release 2.1's figures are from runs/signoff-10-release-2.1.rst and
runs/release-2.1.rst. Power and drop rest on the macros' typical-only models and stated power, so they
are estimates.

=============================================  =====================  =====================
figure                                         release 2.1            release 2.2
=============================================  =====================  =====================
ID                                             0x1A11_0002            0x1A11_0003
window start                                   from the registers of  from the registers of
                                               two cycles before      its own cycle
setup, func, SS                                +8.8 ps                +8.7 ps
setup, func, FF                                +115.5 ps              +115.5 ps
setup, shift, SS                               +333.7 ps              +333.7 ps
setup, shift, FF                               +485.1 ps              +485.1 ps
hold, func, FF                                 +6.7 ps                +6.7 ps
hold, func, SS                                 +15.7 ps               +15.7 ps
hold, shift, FF                                +6.7 ps                +6.7 ps
port ends under 5 ps (setup SS or hold FF)     0                      0
samples in, setup / hold                       +136.2 / +13.1 ps      +136.2 / +13.1 ps
strobe in, setup / hold                        +107.0 / +10.9 ps      +106.9 / +10.9 ps
observation in, setup / hold                   +9.5 / +9.3 ps         +9.5 / +9.3 ps
peer links in, setup / hold                    +6.6 / +5.7 ps         +6.6 / +5.7 ps
register port in, setup / hold                 +2832.2 / +9.4 ps      +2832.2 / +9.4 ps
samples out, setup / hold                      +152.8 / +52.4 ps      +152.8 / +52.4 ps
peer links out, setup / hold                   +85.3 / +42.1 ps       +85.3 / +42.1 ps
register port out, setup / hold                +2747.0 / +63.6 ps     +2747.0 / +63.6 ps
workload power (estimate)                      152.73 mW              152.73 mW
static drop, VDD / VSS                         0.59% / 0.51%          0.59% / 0.51%
SLVT share                                     17.94%                 17.94%
insertion, latest pin with macros (SS)         294.2 ps               294.2 ps
skew with macros (SS)                          27.3 ps                27.3 ps
port registers off the mean                    9.5 ps                 9.5 ps
model check, largest difference                3.97 ps                3.97 ps
placed cells without taps and fill             72,072                 72,072
cells added, removed, resized, moved           (not a change)         0, 0, 0, 0
spares used, free                              0, 1,804               11, 1,793
nets rerouted                                  (not a change)         30 (goal 52)
changed shapes on M5 to M9, V4 to V9           (not a change)         0
scan chains, longest                           16, 909 flops          16, 910 flops (chain 8)
bench runs, netlist runs                       12, 24                 12 with the window checks, 24
unit benches                                   11                     12 (with the window start bench)
planted faults caught                          15 of 15               22 of 22
mutants caught                                 27 of 30, 20 of 20     27 of 30, 20 of 20
=============================================  =====================  =====================

At the ports release 2.2 differs from release 2.1 only in the window start and the ID, which the patched
top-level bench, the window start unit bench and the register file bench check; every other port figure
is within 0.1 ps. Inside the block the touched paths lost slack on the flow's extraction, ``rdata[0]``
most (+112.6 to +55.6 ps), and none of them is a block's worst path.

Not run here: ``make model`` (the ring models, outside CI, unchanged since release 1.0), and the CI entry
point from a new clone of the release commit, which CI runs on the landing.
