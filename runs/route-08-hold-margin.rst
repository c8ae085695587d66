Hold margin of 15 ps
====================

On the routed block of the record before, sign-off read a worst hold slack of 5.9 ps in func mode at
the fast corner, against the 10 ps the flow repairs to (``HOLD_SLACK_MARGIN``), and 0.7 ps in shift
mode. A block's hold comes out a few ps worse again once it is timed flat inside the chip, so the
margin was raised to 15 ps and the flow run again from the tree on.

Result
------

The tree and global routing repaired every end to 15 ps, at the cost of 876 more hold buffers. After
detailed routing the flow's own check read 9.7 ps at the fast corner, and sign-off 5.0 ps in func mode
and 1.8 ps in shift mode::

  hold/func/FF 0.005012 ns (at least 0), u_stats.u_rx.high_bin[30]$_DFFE_PP_/QN to
    u_stats.u_bank.window_data[26]$_DFFE_PP_/SI
  hold/shift/FF 0.001784 ns (at least 0), reg_rst_n to u_reg_reset.u_sync.stage[0]$_DFF_P_/D

=================================  ===============  ===============
figure                             margin 10        margin 15
=================================  ===============  ===============
hold buffers, tree + global route  3,252 + 1,631    4,128 + 1,621
fast hold after global routing     10.0 ps          15.0 ps
fast hold, routed (flow check)     9.2 ps           9.7 ps
func FF hold at sign-off           5.9 ps           5.0 ps
shift FF hold at sign-off          0.7 ps           1.8 ps
setup WNS, routed (flow check)     16.5 ps          14.0 ps
instances after global routing     81,414           82,274
=================================  ===============  ===============

The wider margin did not reach the routed block: the paths that come out worst after routing lose 5 to
10 ps between the global-route estimate and sign-off's extraction, whatever they were repaired to. The
shift mode's worst path, from a reset pin, is not timed for hold by the flow at all, which the next
record takes up. The margin stays at 15 ps; a hold repair on the extracted routed block would be the
better remedy, and the flow has none yet.
