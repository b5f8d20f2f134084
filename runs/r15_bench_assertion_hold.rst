Bench checks while the design's assertions are held
===================================================

The engine bench holds the design's assertions off around power-up and the
scan shift with ``$assertoff`` and ``$asserton``. In Verilator these act on
every assertion of the run, whatever scope is given. A small test of the
simulator showed a bench-level concurrent and immediate assertion silenced by
``$assertoff(0, dut)``; the project's other simulator honours the scope.

The bench's own checks make no assertion statement. All 49 of them report
through its ``fail()`` task, which ``$assertoff`` cannot reach. To show that
they stay live in the held windows, ``tests/bench_fault/make_fault.py``
writes a copy of the bench (``build/bench_fault/``) in which
``ingress0_ready`` is forced high whenever the design's assertions are held
during a core reset, and adds the same rule as a bench assertion for
contrast. Built with Verilator and run with ``+test=ops`` and
``+test=scan +seed=4 +verilator+rand+reset+2``, both runs end
``BENCH FAIL``::

  ERROR 0.417 ns: ingress0_ready high during the core reset
  [2.085 ns] design assertions on
  [1273.518 ns] design assertions off for the scan shift
  ERROR 5284.336 ns: ingress0_ready high during the core reset
  [5286.004 ns] design assertions on

The contrast assertion stayed silent inside the windows and first fired at
2.085 ns, when the assertions came back on. The unmodified bench, built the
same way, printed ``BENCH PASS`` on both runs.

Not covered: during the scan shift and from its end to the next core reset
the bench turns off its own clk-side port checks, because the shift
scrambles the egress state, so nothing at egress is checked in that span.
Nothing stops a later assertion statement in the bench from being held in
the windows; the comment above ``hold_design_checks`` warns against it.
