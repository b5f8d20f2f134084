Timing exceptions and crossings of the top
==========================================

Run 18's whole sign-off counted 20,651 excepted endpoints of 111,199 timed,
from 17 exceptions. Nearly all came from the bounds between the clocks, which
started at every register of one clock and ended at every register of the
other, so they also covered any path between the clocks that no handshake
explains.

Fix
---

The bounds now start at the handshakes' own registers, the ones that the
configuration's crossing entries list (``u_regs.u_apb.command_*`` and
``event_ack`` on pclk, ``u_regs.u_command.command_ack`` and
``u_regs.u_event.event_*`` on clk), and end at the other clock's registers
(commit fba5ae0). Any other path between the clocks is now timed as a normal
path and would fail, and sign-off's constrained check found every path
between the clocks timed or bounded in both modes.

The whole sign-off of run 29 counts 366 excepted endpoints of 111,200
timed. The counts below are those of its exceptions audit at SS
(``timing/MODE/SS/audit.tsv``, rows ``covers``).

=====  ====  ==============================================  =========  ======================================================
Mode   Line  Exception                                       Endpoints  Why it is true
=====  ====  ==============================================  =========  ======================================================
func   78    false path, setup, from ``scan_in[*]``          29         With scan_en held low no register takes scan_in, and
                                                                        the equivalence proof holds scan_en at 0. The shift
                                                                        mode times these ports at 5 ns.
func   79    false path, setup, to ``scan_out[*]``           29         The chip reads scan_out only in shift mode, which
                                                                        times it.
func   83    max delay 833 ps from ``rst_n``, ``presetn``    8          Both resets are asserted asynchronously and released
                                                                        through two-flop synchronizers; the bound keeps the
                                                                        release within one core period.
func   84    false path, hold, from ``rst_n``, ``presetn``   8          Removal is left to the synchronizers.
func   98    max delay 833 ps, event registers to pclk       21         Event fields are held in clk from the request until
                                                                        the acknowledge; they must settle within a core
                                                                        period before the synchronized request is seen.
func   99    max delay 833 ps, command registers to clk      48         Command fields, the same in the other direction.
func   100   false path, hold, event registers to pclk       21         The receiving side takes the fields only after the
                                                                        request has passed its synchronizer.
func   101   false path, hold, command registers to clk      48         The same in the other direction.
shift  60    max delay 10 ns from ``rst_n``, ``presetn``     8          As line 83 of func, at the shift period.
shift  61    false path, hold, from ``rst_n``, ``presetn``   8          As line 84 of func.
shift  75    as func 98                                      21         As func 98.
shift  76    as func 99                                      48         As func 99.
shift  77    as func 100                                     21         As func 100.
shift  78    as func 101                                     48         As func 101.
=====  ====  ==============================================  =========  ======================================================

The other three of sign-off's 17 exceptions are case analyses: ``scan_en``
held low in the functional mode, and the constant fields of the west slices'
results at the east slices' feedthrough in both modes (the configuration's
reasons stand beside them in the constraints).

The command registers' 48 endpoints include the synchronizer's first stage
of the acknowledge; the audit lists that as the one path between the clocks
of each bound (``between ... u_regs.u_event.u_ack_sync.first_stage``), and
the request's first stage for the other direction.

Crossings
---------

Run 18's whole sign-off failed ``crossings`` on the scan inputs in the
functional mode, once their setup was left to the shift mode. A static
crossing entry for ``scan_in`` in the functional mode names why no register
takes them there. Run 29's whole sign-off passed crossings, 10 items of 10.
The static entry of ``u_slice*.err_repeated_child`` holds for A0 alone,
where the pin is tied low; B0's configuration leaves it out.
