008 Sign-off slack on the first routed layout
=============================================

``signoff run --only slack`` on run 007's final DEF (about 24 minutes):

::

  FAIL  slack        33 of 36 items passed, 1456 s
        fail hold/shift/SS: -0.052054 ns (at least 0), scan_in[4] to u_ref_buffer.read_data_q[6]$_DFFE_PP_/SI; 16 of 75901 endpoints miss, by 0.6044 ns in all
        fail hold/shift/TT: -0.046376 ns (at least 0), scan_in[15] to u_vertex_buffer.read_data_q[268]$_DFFE_PP_/SI; 16 of 75901 endpoints miss
        fail hold/shift/FF: -0.042248 ns (at least 0), scan_in[15] to u_vertex_buffer.read_data_q[268]$_DFFE_PP_/SI; 16 of 75901 endpoints miss
  figures: period_ns=0.9 setup_slack_ns=0.009005 hold_slack_ns=-0.052054

Setup passes in both modes at every corner (+9 ps), and so does hold in
mode ``func``. The 16 misses are the first flop of each scan chain, reached
from its ``scan_in`` pin with the tester budget's minimum input delay of 0.
The flow repairs hold with the functional constraints, where ``scan_in``
has a false path, so these 16 paths were never repaired. They need delay on
each ``scan_in`` net, in the flow's shift-mode hold repair or as an ECO.
