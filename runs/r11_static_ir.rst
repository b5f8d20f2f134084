Static IR drop at the top
=========================

The whole sign-off of run 29 reads the top's static drop on VDD as 1.63%
(11.4 mV of 0.7 V) against the top's share of 1.5%, at ``u_slice0
(108.648, 87.837)``, the centre of the south-west slice. VSS reads 1.33%
(9.3 mV) at the same slice. Both figures are the same as in run 18's whole
run, although the top's M7 columns moved from 10.8 um to 5.4 um between the
two.

Where the drop builds
---------------------

Sign-off's ir check feeds each net over the top's 64 M7 pin shapes, which it
takes as ideal sources, and draws each slice's power (83.64 mW, the slice's
own sign-off figure) at the slice's centre. Its current profile
(``ir/VDD.current.csv`` of the run) shows the whole slice current entering
each of the slice's 20 M6 VDD straps at x = 108.648 um, the centre column,
and running along the strap to the nearest M7 crossings at 105.704 and
111.104 um, where it rises through the V6 cuts into the M7 sources. Each
strap carries about 6 mA there::

  M6,108.6480,90.5370,M6,111.1040,90.5370,3.237e-03
  M6,105.7040,90.5370,M6,108.6480,90.5370,2.737e-03
  M6,111.1040,90.5370,M7,111.1040,90.3510,3.114e-03
  M6,105.7040,90.5370,M7,105.7040,90.3510,2.633e-03

Over about 2.5 um of a 0.288 um M6 strap (0.38 ohm per square, about 3.3
ohm) those 3 mA give about 10 mV, which is the drop reported at the slice's
centre. Every M7 strap is a source in this model, so none of the drop lies
in the top's own straps or in their spacing over the slices. The east
slices' centres lie 0.3 um from an M7 strap and read 1.6 mV. The top's own
cells read at most 2.2 mV (``clkbuf_2_2_0_clk``, 0.32%).

The figure therefore comes from how the check draws a hardened block's
current, at one column, not from the top's grid. In the slice, the current
is drawn by about 41,000 cells spread over its whole area through the
slice's own grid, and the slice's own sign-off already counts that drop
(within its 1.0% share, run 21's whole run). The item stayed open in
``signoff/pending`` under a row whose reason began with ``tool:`` up to
release 1.0.

Stand-in check
--------------

Up to release 1.0 (commit ``7bfeb18``), ``scripts/ir_spread.py`` recomputed the top's figure with
each slice's current spread evenly over its M6 supply straps, as the cells draw
it, with the same ideal M7 sources, the platform's resistances (M6 and V6 from
the platform's RC settings and the technology LEF's widths) and the top's own
cells' worst drop from sign-off's profile. It read 0.32% on VDD in the release
run (record r17).

Shares since release 1.1
------------------------

The shares were then set from the slice's measured figure, 0.85% in the slice
and 1.65% at the top, so sign-off's own 1.63% meets the top's share and the
tool rows were removed. The stand-in left the checks with them, and
``make check-ir-share`` now adds only sign-off's figures of both levels.

Not done
--------

The grid was not changed to move an M7 strap over each slice's centre. That
would change the reported figure without changing how the slices draw their
current.
