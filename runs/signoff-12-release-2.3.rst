Sign-off of release 2.3 from a new checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone of commit 0f29126 with an empty build folder,
at the flow's pinned 8 threads. It rebuilt the block from its sources to GDS, proved the routed netlist
equal to the RTL, ran the own checks, wrote the views, checked the timing models and ran the whole
sign-off of signoff/ventnor_ila_1600.toml, in 42 min 57 s. The record is in runs/signoff.csv (row set
``ventnor_ila_1600``, committed in 7414355)::

  SIGNOFF PASS ventnor_ila_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  goals        12 of 12 items passed
  PASS  faults       28 of 28 items passed
  figures: ... power_mw=149.27 ... setup_slack_ns=0.018154 hold_slack_ns=0.0068 ... synth_cells=65110

Then ``make port-windows`` failed, and make stopped there::

  CLASS peer_rx_data input     setup    16.9 ps (peer_rx_data[52])  hold     7.3 ps (peer_rx_data[57])
  CLASS peer_rx_last input     setup    30.0 ps (peer_rx_last)  hold     7.5 ps (peer_rx_last)
  port_windows: 571 port ends, 10 under 10 ps
  port_windows: FAIL

The ten ends are peer link inputs with 25 to 30 ps of setup and 7.3 to 9.6 ps of hold, so each window
holds both 10 ps margins. The flow's own extraction read them at 13 ps or more of hold at the fast
corner, about 6 ps above sign-off's, where release 2.1's difference was up to 3 ps, and the routed port
step then added no delay cell. Their registers arrive 11.3 to 11.9 ps before the mean at the slow corner
(``scripts/clock_report.tcl``). Both stand in tb/pending, as does the worst internal setup end (below).
The power reports, which came after the port window check in make signoff, were run by hand on the same
build (``make power-groups``); make signoff now runs the port window check last.

=====================================  ======================  ======================
check                                  release 2.2             release 2.3
=====================================  ======================  ======================
sign-off                               PASS, 29 (block)        PASS, 29
setup func SS, hold FF                 +8.7 ps, +6.7 ps        +18.2 ps, +6.8 ps
workload power (goal)                  152.73 mW (153.0)       149.27 mW (149.5)
insertion, skew with macro pins        294.2 ps, 27.3 ps       273.0 ps, 27.8 ps
port registers off the mean            9.5 ps                  11.9 ps
worst internal setup end (flow)        +44.3 ps                +26.6 ps
port ends under 10 ps                  (bar 5 ps: none)        10
SLVT share                             17.9%                   6.2%
synthesized cells, cell area           62,219, 11,253 um2      65,110, 11,500 um2
hold buffers                           1,238                   1,104
spares                                 1,804 (11 used)         2,050
model check, worst difference          3.97 ps                 2.65 ps
scan chains                            16, 910 at most         16, 909 at most
rules, equivalence, scan flush, reset  pass                    pass
=====================================  ======================  ======================

The worst internal setup end on the flow's routed extraction is ``u_regs.timeout[3]`` into
``u_stats.u_slots.window_expired`` (+26.6 ps, 17 cells, ``make timing-classes``); the next keeps +45.3 ps.
Its cause in this layout was not isolated.

Not checked
-----------

The first clone of this flow (commit 226c2af) also gave SIGNOFF PASS (148.8 mW) but failed the floorplan
check's spare rule and left 4 port ends under 10 ps; it is not the release. The port ends and the
internal end were not mended by an ECO on the routed block.
