Whole sign-off of revision A0
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 0928e12's flow, on the
slice of run 21 and the top of run 30, and recorded both levels' figures in
``runs/signoff.csv``. It ended ``signoff: 0 parts failed``. The slice is
signed off. The top ends SIGNOFF OPEN on the one item that stands in
``signoff/pending`` as a tool row (record of the static drop).

A clean clone of commit f8c9ef5, built from an empty build folder by
``bash .ci/run``, gave ``final.def`` files byte for byte equal to those that
were signed off (sha256 ``962173bf...`` for the slice and ``4fcef78d...``
for the top), so the result holds for a build from a clean checkout.

Slice
-----

::

  SIGNOFF PASS reduce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass setup/func/SS: 0.020236 ns (at least 0), g_lane[7].u_lane.addend_left_2[4]$_DFF_P_/QN to g_lane[7].u_lane.result[6]$_DFF_P_/D
  pass hold/func/FF: 0.004509 ns (at least 0), u_completion.g_entry[0].g_beat[2].g_part[0].word[48]$_DFF_P_/QN to g_lane[3].u_lane.result[14]$_DFF_P_/SI
  pass drop/VDD: 0.82986 % (at most 1), 5.81 mV at u_match.u_ram.u_macro (5.26, 55.776)
  pass drop/VSS: 0.83786 % (at most 1), 5.87 mV at clkbuf_leaf_2_ram_clock (26.406, 73.98)
  figures: synth_cells=30822 die_area_um2=12135 cell_area_um2=6102.8 power_mw=83.64 setup_slack_ns=0.020236 hold_slack_ns=0.004509

Top
---

::

  SIGNOFF OPEN reduce_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  pass setup/func/SS: 0.034919 ns (at least 0), egress1_ready to g_egress[1].u_port.count[0]$_DFF_P_/D
  pass hold/func/FF: 0.004642 ns (at least 0), g_egress[0].u_port.g_entry[3].stored[194]$_DFF_P_/QN to g_egress[0].u_port.g_entry[2].stored[194]$_DFF_P_/SI
  PASS  crossings    10 of 10 items passed
  PASS  exceptions   3 of 3 items passed
  OPEN  ir           1 of 2 items passed
  fail drop/VDD: 1.6299 % (at most 1.5), 11.4 mV at u_slice0 (108.648, 87.837) [open: tool: ...]
  pass drop/VSS: 1.3306 % (at most 1.5), 9.31 mV at u_slice0 (108.648, 87.453)
  figures: synth_cells=52200 die_area_um2=1.3408e+05 cell_area_um2=13944 power_mw=526.66 setup_slack_ns=0.034919 hold_slack_ns=0.004642 timed_endpoints=1.112e+05 exceptions=17 excepted_endpoints=366

The project's own checks
------------------------

::

  pass flat_func_slow: setup slack 13.5 ps
  pass flat_func_fast: hold slack 4.6 ps
  pass flat_shift_slow: setup slack 644.5 ps
  pass flat_shift_fast: hold slack 4.6 ps
  flat timing: PASS, 0 failures, 0 pending
  check_clocks: PASS, 0 failures, 0 pending
  figure ir_drop_reduce_engine_VDD_signoff_pct 1.6299 (open as reduce_engine:ir:drop/VDD)
  check_ir_share: reduce_engine VDD takes the stand-in's 0.3170% in place of sign-off's
  check_ir_share: PASS, 0 failures, 0 pending
  check_floorplan: PASS (both levels)
  check_spares: PASS (both levels)
  count_vt: PASS, SLVT is 4.7% of 40944 cells (slice) and 7.8% of 90736 cells (top)
  signoff: 0 parts failed

Against the top's first whole run (run 18)
------------------------------------------

====================================  ============  ============
Top                                   Run 18        Run 30
====================================  ============  ============
Verdict                               FAIL          OPEN (ir)
Setup at SS, sign-off                 -9.7 ps       +34.9 ps
Hold at FF, sign-off                  +9.7 ps       +4.6 ps
Ports failing port_buffers            14            0
Crossings                             fail          pass
Excepted endpoints                    20,651        366
Cells without taps, fill and decap    95,660        90,736
Cell area                             14,251 um2    13,944 um2
====================================  ============  ============
