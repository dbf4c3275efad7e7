ECO session's worst-slack reading
=================================

In run r21 the ECO stage's own OpenROAD session (``flow/eco.tcl``) printed
a worst setup slack of -2,890.89 ps after its leakage swaps, while every
fresh session on the swapped database, the mode gates and sign-off read
+5.63 ps. The hold and slew steps of that session ran after the reading, so
the question was whether they had worked on wrong timing.

Run r22, a clean rebuild of release 1.1 (commit 39d06d7), gave the same
reading in its ECO stage:

.. code-block:: text

   eco: 3364 cells to a slower flavour for leakage, after 7468 of 10832 went back for setup
   eco: 0 cells back to a slower flavour for hold
   eco: 0 drivers to a faster flavour for slew
   after the change
   worst slack max -2890.96
   worst slack min -5.11
   tns max -96809.55

The stage's script was then run again on copies of r22's clock-step
database and parasitics, unchanged but for reports added at the end: the
worst path of each path group (``report_checks -path_delay max``) and
``report_worst_slack -max`` once more. In the same session and state, the
paths and the summary disagree:

.. code-block:: text

   Startpoint: res1_valid (input port clocked by core_clk)
   Endpoint: u_scoreboard.gate_enable_q$_DFF_P_
                              7.70   slack (MET)
   Startpoint: core_rst_n (input port clocked by core_clk)
                            409.50   slack (MET)
   Startpoint: u_ring.u_node.forward_frame[45]$_DFFE_PP_
                           2170.58   slack (MET)
   worst slack max -2890.96

The worst path of every group meets timing, the worst at +7.70 ps, and no
path has -2,890.96 ps. The figure comes from the timer's incremental
worst-slack summary, which is left stale by the session's thousands of
``replace_cell`` calls. A third run, with ``report_checks`` after the
leakage step as well, printed +7.70 ps for ``report_worst_slack`` at the
end, as did the path search.

The session's own steps do not read that summary. The leakage step takes
each pin's slack (``get_property slack_max``) and the worst path of each
endpoint (``find_timing_paths``), the hold step the failing hold paths, and
the slew step the slew and capacitance of each pin, so they worked on the
same timing that the path reports show. Only the printed ``after the
change`` figure is wrong. ``flow/eco.tcl`` is release 1.1's script and is
kept as it is, so the figure still prints. Every stage is judged by the
mode gates, which time each mode at each corner in a fresh session.
