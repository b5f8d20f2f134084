Port buffers at the top
=======================

Run 18's whole sign-off failed the electrical check's ``port_buffers`` item
on 14 inputs (``egress*_ready``, ``ingress*_valid`` and others) that drove
gates directly. Sign-off wants a buffer or pad between every switching port
and the logic it meets.

First cause and fix
-------------------

The tree's repair stage buffered each input that meets logic and each output
that logic drives, but later repair was free to take those buffers out
again, and it did on paths whose setup it was mending. The net between each
port and its buffer is now ``dont_touch`` from its insertion on (commit
840715f), so no repair can remove the buffer or split that net, while the
buffer itself may still be sized. Buffers that synthesis put on tied outputs
(``err_repeated_child`` of the slice, which B0 drives) are kept the same
way.

Run 25 then failed the item on six other ports::

  fail port_buffers: 6 ports meet logic with no buffer or pad between:
    scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_out[5] and 1 more

Second cause and fix
--------------------

These scan ports are wired straight to a slice's scan pins. The flow took
any input whose loads were all sequential as needing no buffer, and the
slice's timing view marks it sequential, while sign-off counts a block's pin
as logic. A hardened slice's pins now count as logic for inputs and as a
driver to buffer for outputs (commit 8f0af33).

=============================================  ========  ========  ========
Top                                            Run 18    Run 25    Run 29
=============================================  ========  ========  ========
Port buffers put in by the flow                n/a       882       909
Ports failing ``port_buffers`` at sign-off     14        6         0
=============================================  ========  ========  ========

Run 29's whole sign-off passed the electrical check, 13 items of 13.

The protected net costs setup on one kind of path. ``ingress*_valid``
enables the ingress input register's clock gate, whose clock arrives about
260 ps before the registers' mean at SS, and repair had met that path by
removing the port buffer. With the buffer kept, the path missed by 48.9 ps
behind the tree (run 23). The record of setup describes how placement now
sees that path.
