Port windows of release 2.3
===========================

``make port-windows`` timed every data port end of release 2.3's routed block on sign-off's parasitics
under the func constraints (setup at the slow corner, hold at the fast one), after the sign-off run of
``make signoff`` in a new clone of commit 0f29126. The bar is now 10 ps, from 5 ps in release 2.2, where
the worst ends kept +6.6 ps of setup and +5.7 ps of hold. The worst end of each class::

  CLASS in_update input        setup    80.6 ps (in_update)  hold    16.2 ps (in_update)
  CLASS obs_valid input        setup    54.5 ps (obs_valid)  hold    14.0 ps (obs_valid)
  CLASS peer_rx_last input     setup    30.0 ps (peer_rx_last)  hold     7.5 ps (peer_rx_last)
  CLASS peer_rx_ready output   setup   108.5 ps (peer_rx_ready)  hold    47.6 ps (peer_rx_ready)
  CLASS peer_rx_valid input    setup    20.7 ps (peer_rx_valid)  hold    13.4 ps (peer_rx_valid)
  CLASS peer_tx_last output    setup    91.2 ps (peer_tx_last)  hold    52.2 ps (peer_tx_last)
  CLASS peer_tx_ready input    setup    31.8 ps (peer_tx_ready)  hold    11.2 ps (peer_tx_ready)
  CLASS peer_tx_valid output   setup    87.2 ps (peer_tx_valid)  hold    51.7 ps (peer_tx_valid)
  CLASS reg_ack output         setup  2781.1 ps (reg_ack)  hold    66.5 ps (reg_ack)
  CLASS reg_req input          setup  2846.6 ps (reg_req)  hold    15.6 ps (reg_req)
  CLASS reg_we input           setup  2842.9 ps (reg_we)  hold    19.4 ps (reg_we)
  CLASS in_data input          setup   133.0 ps (in_data[22])  hold    10.8 ps (in_data[49])
  CLASS obs_data input         setup    18.6 ps (obs_data[19])  hold    10.1 ps (obs_data[0])
  CLASS out_data output        setup   149.1 ps (out_data[53])  hold    61.1 ps (out_data[1])
  CLASS peer_rx_data input     setup    16.9 ps (peer_rx_data[52])  hold     7.3 ps (peer_rx_data[57])
  CLASS peer_tx_data output    setup    88.0 ps (peer_tx_data[45])  hold    44.4 ps (peer_tx_data[33])
  CLASS reg_addr input         setup  2835.9 ps (reg_addr[9])  hold    18.8 ps (reg_addr[6])
  CLASS reg_rdata output       setup  2782.4 ps (reg_rdata[26])  hold    63.4 ps (reg_rdata[16])
  CLASS reg_wdata input        setup  2836.7 ps (reg_wdata[19])  hold    17.5 ps (reg_wdata[10])
  port_windows: 571 port ends, 10 under 10 ps

Ten peer link inputs miss, all on hold: ``peer_rx_last`` and ``peer_rx_data`` bits 43 to 57, with 7.3 to
9.6 ps of hold against 25.5 to 30.1 ps of setup. Each has room for both margins. The routed repair's port
step keeps 13 ps on the flow's own extraction, 3 ps above the bar for the difference to sign-off that
release 2.1 showed, and read these ends at 13 ps or more, so it added nothing; sign-off reads them about
6 ps lower. Their registers hang on tap 10, which the branch trim took to the register mean at global
routing and which came out 11.3 to 11.9 ps before the mean after routing, so the capture clock is early
by the time the fast corner is read.

The first clone of the same flow (commit 226c2af, with smaller spare clusters) left four ends under 10 ps
(worst +9.3 ps of hold, ``peer_rx_data[48]``). The miss stands in tb/pending (``port_windows``), with the
registers' offset (``peer_link_clock_offset``). A port step on sign-off's own parasitics, or one more
delay cell on each of these ends as a scripted ECO on the routed block, was not tried.
