# Engine bench with a wrong output while design checks are held
import pathlib

pathlib.Path("build/bench_fault").mkdir(parents=True, exist_ok=True)

source = pathlib.Path("tb/reduce_engine_tb.sv").read_text()

# reroute ingress0_ready through the fault
old = "    .ingress0_ready(in_ready[0]),\n"
assert source.count(old) == 1
source = source.replace(old, "    .ingress0_ready(dut_ingress0_ready),\n")

# insert the fault and a contrasting bench assertion
hook = "  // bench state\n"
assert source.count(hook) == 1
inject = """  // fault: raise ingress0_ready while the design assertions are held in a core reset
  logic dut_ingress0_ready;
  assign in_ready[0] = dut_ingress0_ready | (design_checks_held & core_in_reset);

  // contrast: the same rule as a bench assertion, which the hold also reaches in Verilator
  assert property (@(posedge clk) !(core_in_reset && monitors_on && in_ready[0]))
    else $display("BENCH ASSERTION ingress0_ready high during the core reset at %0t", $realtime);

"""
source = source.replace(hook, inject + hook)
pathlib.Path("build/bench_fault/reduce_engine_fault_tb.sv").write_text(source)
print("wrote build/bench_fault/reduce_engine_fault_tb.sv")
