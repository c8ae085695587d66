First whole sign-off runs
=========================

The sign-off command ran in full twice on routed blocks: first on the layout
of the flow's run route-09 (RTL of commit 452a30a), then, after the fixes
below, on a layout of the RTL of commit 21a762d made with the same flow
scripts in a separate build folder. Each run took about 15 minutes.

First run
---------

26 checks passed. Three failed::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 1884 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
        to u_trim.update (core_clk), reg_rst_n (asynchronous) to u_reg_reset.u_sync.stage[0] ...
  FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from seed3, ones: BENCH FAIL workload: cycle 0: dut sends
        a frame of 1 words (header e5d73d0bbe6aab44)
  ERROR record       runs/signoff.csv has no row for ventnor_ila

Causes and fixes
----------------

Crossings. The configuration listed no crossing yet, and 1,800 of the 1,884
came from core_rst_n reaching every core register in func mode. Synthesis had
merged the scan-mode reset bypass into one OA222 cell whose consensus term
passes the pin's inverse whatever scan_mode holds. The function is right, but
the structure lets the raw reset reach the registers, which the crossing
search follows. The bypass is now an instantiated AO22 cell in the reset
synchronizer wrapper, so that the pin's only term is gated by scan_mode, and
the configuration lists the resets, the bridge's two synchronized levels and
its held address, data and read data.

Gate-level runs. From a random or all-ones start the transmitter showed a
word in cycle 0, two edges before the reset synchronizer had reset it, and the
bench's link monitor judged it. The monitor now judges nothing before the
first reset has acted. All 22 netlist runs then passed
(``--only gatesim``, 374 s).

Record. The second run was made with ``--record``.

Second run
----------

27 checks passed, with gatesim 22 of 22 and crossings 7 of 8. The one failure
was the configuration's entry for the reset pins in shift mode, which matched
nothing because the command does not search shift mode. Without that entry a
run of ``--only crossings`` on the same layout passed 7 of 7.

=====================  ==========  ==========
figure                 first run   second run
=====================  ==========  ==========
setup, func SS (ps)    +26.6       +41.6
hold, FF (ps)          +11.7       +13.4
insertion (ps)         263         279
skew (ps)              22.2        28.0
IR drop                1.29%       1.29%
synthesized cells      61,707      62,232
checks failed          3           1
=====================  ==========  ==========

Not judged in these runs: the ``--release`` bars, faults (none listed) and
hardened levels (none). Power and IR drop rest on typical-only macro models.
