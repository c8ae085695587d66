Internal setup: the TIMEOUT compare of release 2.3
==================================================

Release 2.3's worst internal setup end fell to +26.6 ps on the flow's extraction, against release 2.1's
+44.3 ps and the release's target of +40 ps. Release 2.3's block was rebuilt from commit a201cae (its
figures came out equal to the release's, SIGNOFF PASS with 149.27 mW, setup +18.2 ps and hold +6.8 ps), and
the end was read stage by stage with ``flow/path_stages.tcl`` at the slow corner under the func
constraints.

Cause
-----

::

  setup slow slack 26.6 ps, required 835.3 ps
     arrival  cell_ps  wire_ps     x_um     y_um  master                       pin
       358.9                       80.1    111.2  SDFHx1_ASAP7_75t_SL          u_regs.timeout[3]$_SDFFE_PP0P_/QN
       411.1     33.4              76.2    111.0  AO22x1_ASAP7_75t_SL          _091423_/Y
       468.0     56.7              75.9    111.2  OA332x1_ASAP7_75t_L          _091424_/Y
       ...       (eleven more AO332, OA332, OA222 and AO32 stages of 27 to 38 ps)
       808.7               0.0     74.7    119.3  SDFHx1_ASAP7_75t_SL          u_stats.u_slots.window_expired$_SDFF_PP0_/D
  launch clock 291.1 ps at u_regs.timeout[3]$_SDFFE_PP0P_/CLK
  capture clock 280.0 ps at u_stats.u_slots.window_expired$_SDFF_PP0_/CLK
  cells 448.2 ps, wires 1.6 ps, distance 17 um (Manhattan, stage to stage)

The two units stand side by side and the wires are 1.6 ps, and 16 of the 17 cells are already SLVT. The
path is deep: synthesis built ``window_timer >= timeout`` as a chain of complex gates that ripples from the
low bit to the high bit. Counted in the synthesized netlists (the longest chain of cells from
``u_regs.timeout[3]`` to the end register), release 2.1's synthesis gave 19 cells, release 2.2's 15 and
release 2.3's 16, so the chain is the compare's form in every draw; release 2.1's sizing kept it at +44.3
ps, and release 2.3's did not. The next ends are the same compare in the slot table's sync wait (+45.3
ps) and the receiver's stall (+46.7 ps). Sign-off's parasitics read the end at +32.0 ps (``make
timing-classes CLASSES_SPEF=`` sign-off's SS.spef).

Fix
---

``rtl/ila_count_reached.sv`` computes ``count >= limit`` as four byte compares merged in two levels, and
serves the window and sync compares of the slot table, the receiver's stall and the sender's wait, each of
which was ``>=`` on two 32-bit operands (*Ventnor-ILA specification*, section Release 2.4 closure).
``make proof-count-reached`` proves it equal to ``count >= limit`` for every pair of values, and fails on a
copy that loses the low half's equal term. The unit benches of the slot table, the sender and the
statistics engine now predict the exact cycle of every time-out from their own count, with TIMEOUT
written while a window, a wait or an idle count is open; each new case failed on a copy of the RTL with
``>`` or with TIMEOUT taken one cycle late, and the planted fault ``count_reached_strict`` fails the slot
table's bench. The longest chain into ``window_expired`` is now 9 cells in synthesis.

Result
------

Figures of release 2.4 come from ``make signoff`` in a new clone of commit f71ddd6
(runs/signoff-13-release-2.4.rst), read with ``make timing-classes`` and ``flow/path_stages.tcl`` on the
routed block, once on the flow's extraction and once on sign-off's SS parasitics.

============================================  ========================  ==============================
figure (SS)                                   release 2.3               release 2.4
============================================  ========================  ==============================
``window_expired`` end, flow's extraction     +26.6 ps                  +57.6 ps
``window_expired`` end, sign-off's            +32.0 ps                  +64.1 ps
chain into ``window_expired``, synthesis      16 cells                  9 cells
worst internal end, flow's extraction         +26.6 ps (this end)       +43.0 ps
worst internal end, sign-off's                +32.0 ps (this end)       +47.9 ps
============================================  ========================  ==============================

The TIMEOUT compares no longer appear among the worst ends. The worst internal ends of release 2.4 are the bin writer's
``write_valid`` into a table macro's address pin (+43.0 ps on the flow's extraction, 7 cells, none SLVT)
and the history reader's read address (+47.9 ps on sign-off's parasitics).

The released layout of b3d65b7 (spare clusters changed) gives +59.3 and +69.5 ps on the
``window_expired`` end and +44.7 and +48.9 ps on the worst internal end, flow's extraction and sign-off's
(runs/signoff-13-release-2.4.rst).

Not checked: the benches count only up to about 0x10000, so values of 2^24 and above are exercised only as
limits that must not expire yet; the proof covers the compare itself for every value. A TIMEOUT raised
after the count has already passed it is not defined by the interface and is not tested.
