// APB register block

module engine_regs import reduce_pkg::*; (
  input  logic pclk,
  input  logic presetn,
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  output logic table_write,
  output logic [5:0] table_index,
  output group_entry_t table_entry,
  output logic release_valid,
  output logic [2:0] release_slice,
  output logic [5:0] release_slot,
  input  logic [SLICES-1:0] slice_error,
  input  logic [SLICES-1:0][2:0] slice_cause,
  input  logic [CHANNELS-1:0] ingress_error,
  input  logic [CHANNELS-1:0][2:0] ingress_cause,
  input  logic no_free_slot
);

  // synchronize the resets
  logic apb_reset_n;
  logic core_reset_seen_n;
  logic apb_reset_clk_n;

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst_n_sync(apb_reset_n)
  );

  reset_sync u_core_reset_view (
    .clk(pclk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_reset_seen_n)
  );

  reset_sync u_apb_reset_clk (
    .clk(clk),
    .rst_n_async(presetn),
    .rst_n_sync(apb_reset_clk_n)
  );

  // Reset the clk side of both handshakes on either reset, so that it always restarts idle with the
  // pclk side.
  logic crossing_reset_n;
  assign crossing_reset_n = core_rst_n & apb_reset_clk_n;

  // handshake signals between the domains
  logic command_request;
  logic command_release;
  logic [5:0] command_index;
  group_entry_t command_entry;
  logic command_ack;
  logic event_request;
  logic [SLICES-1:0] event_slice;
  logic [CHANNELS-1:0] event_ingress;
  logic event_no_free_slot;
  logic event_first_valid;
  logic [3:0] event_first_source;
  logic [2:0] event_first_cause;
  logic event_ack;

  regs_apb u_apb (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .core_reset_n(core_reset_seen_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .command_request(command_request),
    .command_release(command_release),
    .command_index(command_index),
    .command_entry(command_entry),
    .command_ack(command_ack),
    .event_request(event_request),
    .event_slice(event_slice),
    .event_ingress(event_ingress),
    .event_no_free_slot(event_no_free_slot),
    .event_first_valid(event_first_valid),
    .event_first_source(event_first_source),
    .event_first_cause(event_first_cause),
    .event_ack(event_ack)
  );

  regs_command u_command (
    .clk(clk),
    .reset_n(crossing_reset_n),
    .scan_en(scan_en),
    .command_request(command_request),
    .command_release(command_release),
    .command_index(command_index),
    .command_entry(command_entry),
    .command_ack(command_ack),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .release_valid(release_valid),
    .release_slice(release_slice),
    .release_slot(release_slot)
  );

  regs_event u_event (
    .clk(clk),
    .reset_n(crossing_reset_n),
    .slice_error(slice_error),
    .slice_cause(slice_cause),
    .ingress_error(ingress_error),
    .ingress_cause(ingress_cause),
    .no_free_slot(no_free_slot),
    .event_request(event_request),
    .event_slice(event_slice),
    .event_ingress(event_ingress),
    .event_no_free_slot(event_no_free_slot),
    .event_first_valid(event_first_valid),
    .event_first_source(event_first_source),
    .event_first_cause(event_first_cause),
    .event_ack(event_ack)
  );

endmodule
