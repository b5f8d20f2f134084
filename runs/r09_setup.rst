Setup at the top
================

Run 18's whole sign-off missed setup at SS by 9.7 ps on one input path,
``ingress0_payload[122]`` to its input register, behind a hold buffer that
the ECO had put on the port's path. The flow's last stage read the same
layout at +7.1 ps.

That miss went with its two causes, the ECO's extraction and its hold
padding (records of correlation and hold). Keeping every port buffer then
brought a miss of another kind.

The ingress enable paths
------------------------

Run 23 kept the port buffers and missed setup behind the tree by 48.9 ps::

  Startpoint: ingress3_valid (input port clocked by clk)
  Endpoint: g_ingress[3].u_channel.u_input_gate.u_cell
            (rising clock gating-check end-point clocked by clk)
     685.2  clock network delay (propagated)
     375.0 1060.2 ^ input external delay
      20.9 1084.2 ^ ingress3_valid_port_buffer18986/Y (BUFx6f_ASAP7_75t_SL)
      ...
      36.7 1168.3 ^ g_ingress[3].u_channel._2180_/Y (AND2x4_ASAP7_75t_SL)
      ...
     421.5 1254.5   clock network delay (propagated)
     -49.6   slack (VIOLATED)

The input register's clock gate is clocked 264 ps before the registers'
mean, because its own subtree drives the channel's 321 input registers. The
enable from the port therefore has about 100 ps, and the AND2 that forms it
stood 134 um from the port and 99 um from the gate, where placement had put
it on ideal clocks. Repair had met this path before by removing the port
buffer.

Placement now sees clock gates 250 ps early (``GATE_CLOCK_LEAD`` at the top,
set as a clock latency on the gates' clock pins in the placement stages
only, ahead of the tree that then builds the real lead). Run 24's repair
behind the tree then ended at -0.2 ps, and run 29 at +3.3 ps. In those runs
the latency on a gate's pin also moved the registers behind the gate, so
placement chased 250 ps of skew that the tree never builds (global placement
read -325 ns of TNS). Run 30 holds every register on the ideal clock and
leads the gates alone: global placement read -18 ns of TNS, and setup at SS
ends at +32.9 ps on the routed top.

===================================  ========  ========  ========  ========
Top, setup WNS at SS (ps)            Run 23    Run 24    Run 29    Run 30
===================================  ========  ========  ========  ========
Behind the tree's repair             -48.9     -0.2      +3.3      +7.9
After the global route's repair      -56.6     n/a       -8.8      +29.8
At the ECO's start (extracted)       -32.6     n/a       -0.7      +32.9
Routed, after the ECO (flow)         -33.1     n/a       +6.8      +32.9
Sign-off, whole run                  n/a       n/a       +6.9      see README
===================================  ========  ========  ========  ========

Run 24 stopped at global route with one gcell over (record of routing).

The slot loop
-------------

The slice keeps the slot loop's reserve for B0's change 1 at 213.1 ps at
SS (run 21, ``loop_slack_ps`` in ``logs/routed_func.log``), against 120 ps.
Run 15 had 168.4 ps. The gain came with the new spare mix, which replaced
the half-pitch clusters over the match unit by one loop cluster beside the
S2 registers and left the S2 logic room. The trial of change 1 on run 21's
layout keeps 141.7 ps (record of the B0 trial).
