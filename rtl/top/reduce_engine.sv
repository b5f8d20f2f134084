// All-reduce engine top level

module reduce_engine import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic ingress0_valid,
  output logic ingress0_ready,
  input  logic [63:0] ingress0_header,
  input  logic [255:0] ingress0_payload,
  input  logic ingress1_valid,
  output logic ingress1_ready,
  input  logic [63:0] ingress1_header,
  input  logic [255:0] ingress1_payload,
  input  logic ingress2_valid,
  output logic ingress2_ready,
  input  logic [63:0] ingress2_header,
  input  logic [255:0] ingress2_payload,
  input  logic ingress3_valid,
  output logic ingress3_ready,
  input  logic [63:0] ingress3_header,
  input  logic [255:0] ingress3_payload,
  output logic egress0_valid,
  input  logic egress0_ready,
  output logic [63:0] egress0_header,
  output logic [255:0] egress0_payload,
  output logic egress1_valid,
  input  logic egress1_ready,
  output logic [63:0] egress1_header,
  output logic [255:0] egress1_payload,
  output logic egress2_valid,
  input  logic egress2_ready,
  output logic [63:0] egress2_header,
  output logic [255:0] egress2_payload,
  output logic egress3_valid,
  input  logic egress3_ready,
  output logic [63:0] egress3_header,
  output logic [255:0] egress3_payload,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic port_enable;
  logic regs_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [CHANNELS-1:0] ingress_rst_n;
  logic [SLICES-1:0] dispatch_rst_n;
  logic ingress_table_rst_n;
  logic alloc_rst_n;
  logic [PORTS-1:0] egress_rst_n;

  // channel and port arrays
  logic [CHANNELS-1:0] ingress_valid;
  logic [CHANNELS-1:0] ingress_ready;
  logic [CHANNELS-1:0][HEADER_BITS-1:0] ingress_header;
  logic [CHANNELS-1:0][PAYLOAD_BITS-1:0] ingress_payload;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_ready;
  logic [PORTS-1:0][HEADER_BITS-1:0] egress_header;
  logic [PORTS-1:0][PAYLOAD_BITS-1:0] egress_payload;

  // registers
  logic table_write;
  logic [5:0] table_index;
  group_entry_t table_entry;
  logic release_valid;
  logic [2:0] release_slice;
  logic [5:0] release_slot;
  logic [SLICES-1:0] slice_error;
  logic [SLICES-1:0][2:0] slice_cause;
  logic [CHANNELS-1:0] ingress_error;
  logic [CHANNELS-1:0][2:0] ingress_cause;

  // ingress
  logic [CHANNELS-1:0][5:0] lookup_index;
  logic [CHANNELS-1:0] lookup_valid;
  logic [CHANNELS-1:0][CHILDREN-1:0] lookup_expected;
  logic [CHANNELS-1:0][3:0] lookup_window_log2;
  logic [CHANNELS-1:0][5:0] lookup_base_row;
  logic [CHANNELS-1:0][2:0] lookup_base_column;
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] head_abort;
  logic [CHANNELS-1:0][SLICES-1:0] head_start;
  link_word_t [CHANNELS-1:0] head_word;
  logic [CHANNELS-1:0] take_beat;
  logic [CHANNELS-1:0] take_abort;

  // dispatch
  logic [SLICES-1:0][CHANNELS-1:0] slice_take_beat;
  logic [SLICES-1:0][CHANNELS-1:0] slice_take_abort;
  logic [SLICES-1:0] release_request;
  logic [SLICES-1:0] credit_return;
  logic [SLICES-1:0] link_valid;
  link_word_t [SLICES-1:0] link_word;

  // slices
  logic [SLICES/2-1:0] east_in_valid;
  link_word_t [SLICES/2-1:0] east_in_word;
  logic [SLICES/2-1:0] east_in_credit;
  logic [SLICES/2-1:0] west_out_valid;
  link_word_t [SLICES/2-1:0] west_out_word;
  logic [SLICES-1:0] result_valid;
  link_word_t [SLICES-1:0] result_word;
  logic [SLICES-1:0] mc_request;
  logic [SLICES-1:0][5:0] mc_group;
  logic [SLICES-1:0] mc_grant;
  logic [SLICES-1:0] err_op_mismatch;
  logic [SLICES-1:0] err_slot_conflict;
  logic [SLICES-1:0] err_repeated_child;

  // multicast and egress
  logic [SLICES-1:0][5:0] egress_lookup_index;
  logic [SLICES-1:0][3:0] lookup_port_mask;
  logic [SLICES-1:0][3:0] lookup_child;
  logic [PORTS-1:0] arrive;
  logic [PORTS-1:0][SLICES-1:0] arrive_slice;
  logic [PORTS-1:0][3:0] arrive_child;
  logic [PORTS-1:0] beat_loaded;

  // gather the ports
  assign ingress_valid[0] = ingress0_valid;
  assign ingress_header[0] = ingress0_header;
  assign ingress_payload[0] = ingress0_payload;
  assign ingress0_ready = ingress_ready[0];
  assign ingress_valid[1] = ingress1_valid;
  assign ingress_header[1] = ingress1_header;
  assign ingress_payload[1] = ingress1_payload;
  assign ingress1_ready = ingress_ready[1];
  assign ingress_valid[2] = ingress2_valid;
  assign ingress_header[2] = ingress2_header;
  assign ingress_payload[2] = ingress2_payload;
  assign ingress2_ready = ingress_ready[2];
  assign ingress_valid[3] = ingress3_valid;
  assign ingress_header[3] = ingress3_header;
  assign ingress_payload[3] = ingress3_payload;
  assign ingress3_ready = ingress_ready[3];

  assign egress0_valid = egress_valid[0];
  assign egress_ready[0] = egress0_ready;
  assign egress0_header = egress_header[0];
  assign egress0_payload = egress_payload[0];
  assign egress1_valid = egress_valid[1];
  assign egress_ready[1] = egress1_ready;
  assign egress1_header = egress_header[1];
  assign egress1_payload = egress_payload[1];
  assign egress2_valid = egress_valid[2];
  assign egress_ready[2] = egress2_ready;
  assign egress2_header = egress_header[2];
  assign egress2_payload = egress_payload[2];
  assign egress3_valid = egress_valid[3];
  assign egress_ready[3] = egress3_ready;
  assign egress3_header = egress_header[3];
  assign egress3_payload = egress_payload[3];

  // reset tree
  reset_tree u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .regs_rst_n(regs_rst_n),
    .slice_rst_n(slice_rst_n),
    .ingress_rst_n(ingress_rst_n),
    .dispatch_rst_n(dispatch_rst_n),
    .ingress_table_rst_n(ingress_table_rst_n),
    .alloc_rst_n(alloc_rst_n),
    .egress_rst_n(egress_rst_n)
  );

  // APB registers
  engine_regs u_regs (
    .pclk(pclk),
    .presetn(presetn),
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(regs_rst_n),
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
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .release_valid(release_valid),
    .release_slice(release_slice),
    .release_slot(release_slot),
    .slice_error(slice_error),
    .slice_cause(slice_cause),
    .ingress_error(ingress_error),
    .ingress_cause(ingress_cause),
    .no_free_slot(1'b0)
  );

  // ingress copy of the group table
  ingress_table u_ingress_table (
    .clk(clk),
    .rst_n(ingress_table_rst_n),
    .scan_en(scan_en),
    .table_write(table_write),
    .table_index(table_index),
    .table_valid(table_entry.valid),
    .table_expected(table_entry.expected),
    .table_window_log2(table_entry.window_log2),
    .table_base(table_entry.base),
    .read_index(lookup_index),
    .read_valid(lookup_valid),
    .read_expected(lookup_expected),
    .read_window_log2(lookup_window_log2),
    .read_base_row(lookup_base_row),
    .read_base_column(lookup_base_column)
  );

  // ingress channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_ingress
    ingress_channel u_channel (
      .clk(clk),
      .rst_n(ingress_rst_n[c]),
      .scan_en(scan_en),
      .port_enable(port_enable),
      .port_valid(ingress_valid[c]),
      .port_ready(ingress_ready[c]),
      .port_header(ingress_header[c]),
      .port_payload(ingress_payload[c]),
      .lookup_index(lookup_index[c]),
      .lookup_valid(lookup_valid[c]),
      .lookup_expected(lookup_expected[c]),
      .lookup_window_log2(lookup_window_log2[c]),
      .lookup_base_row(lookup_base_row[c]),
      .lookup_base_column(lookup_base_column[c]),
      .head_valid(head_valid[c]),
      .head_abort(head_abort[c]),
      .head_start(head_start[c]),
      .head_word(head_word[c]),
      .take_beat(take_beat[c]),
      .take_abort(take_abort[c]),
      .error(ingress_error[c]),
      .cause(ingress_cause[c])
    );
  end

  // collect what the arbiters take
  always_comb begin
    take_beat = '0;
    take_abort = '0;
    for (int s = 0; s < SLICES; s++) begin
      take_beat = take_beat | slice_take_beat[s];
      take_abort = take_abort | slice_take_abort[s];
    end
  end

  // dispatch arbiters
  for (genvar s = 0; s < SLICES; s++) begin : g_dispatch
    logic [CHANNELS-1:0] start_here;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_here
      assign start_here[c] = head_start[c][s];
    end

    assign release_request[s] = release_valid & (release_slice == 3'(s));

    dispatch_arbiter u_arbiter (
      .clk(clk),
      .rst_n(dispatch_rst_n[s]),
      .scan_en(scan_en),
      .head_valid(head_valid),
      .head_abort(head_abort),
      .head_start(start_here),
      .head_word(head_word),
      .take_beat(slice_take_beat[s]),
      .take_abort(slice_take_abort[s]),
      .release_request(release_request[s]),
      .release_slot(release_slot),
      .credit_return(credit_return[s]),
      .link_valid(link_valid[s]),
      .link_word(link_word[s])
    );
  end

  // Slices 2r (west) and 2r + 1 (east) share row r. The east slice's input passes the west slice's
  // feedthrough, and the west slice's results pass the east slice's.

  // row 0
  reduce_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .in_valid(link_valid[0]),
    .in_data(link_word[0]),
    .in_credit(credit_return[0]),
    .ft_in_valid(link_valid[1]),
    .ft_in_data(link_word[1]),
    .ft_out_valid(east_in_valid[0]),
    .ft_out_data(east_in_word[0]),
    .ft_credit_in(east_in_credit[0]),
    .ft_credit_out(credit_return[1]),
    .out_valid(west_out_valid[0]),
    .out_data(west_out_word[0]),
    .mc_request(mc_request[0]),
    .mc_group(mc_group[0]),
    .mc_grant(mc_grant[0]),
    .err_op_mismatch(err_op_mismatch[0]),
    .err_slot_conflict(err_slot_conflict[0]),
    .err_repeated_child(err_repeated_child[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  // The east slice's feedthrough return has nothing behind it.
  /* verilator lint_off PINCONNECTEMPTY */
  reduce_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .in_valid(east_in_valid[0]),
    .in_data(east_in_word[0]),
    .in_credit(east_in_credit[0]),
    .ft_in_valid(west_out_valid[0]),
    .ft_in_data(west_out_word[0]),
    .ft_out_valid(result_valid[0]),
    .ft_out_data(result_word[0]),
    .ft_credit_in(1'b0),
    .ft_credit_out(),
    .out_valid(result_valid[1]),
    .out_data(result_word[1]),
    .mc_request(mc_request[1]),
    .mc_group(mc_group[1]),
    .mc_grant(mc_grant[1]),
    .err_op_mismatch(err_op_mismatch[1]),
    .err_slot_conflict(err_slot_conflict[1]),
    .err_repeated_child(err_repeated_child[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // row 1
  reduce_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .in_valid(link_valid[2]),
    .in_data(link_word[2]),
    .in_credit(credit_return[2]),
    .ft_in_valid(link_valid[3]),
    .ft_in_data(link_word[3]),
    .ft_out_valid(east_in_valid[1]),
    .ft_out_data(east_in_word[1]),
    .ft_credit_in(east_in_credit[1]),
    .ft_credit_out(credit_return[3]),
    .out_valid(west_out_valid[1]),
    .out_data(west_out_word[1]),
    .mc_request(mc_request[2]),
    .mc_group(mc_group[2]),
    .mc_grant(mc_grant[2]),
    .err_op_mismatch(err_op_mismatch[2]),
    .err_slot_conflict(err_slot_conflict[2]),
    .err_repeated_child(err_repeated_child[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reduce_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .in_valid(east_in_valid[1]),
    .in_data(east_in_word[1]),
    .in_credit(east_in_credit[1]),
    .ft_in_valid(west_out_valid[1]),
    .ft_in_data(west_out_word[1]),
    .ft_out_valid(result_valid[2]),
    .ft_out_data(result_word[2]),
    .ft_credit_in(1'b0),
    .ft_credit_out(),
    .out_valid(result_valid[3]),
    .out_data(result_word[3]),
    .mc_request(mc_request[3]),
    .mc_group(mc_group[3]),
    .mc_grant(mc_grant[3]),
    .err_op_mismatch(err_op_mismatch[3]),
    .err_slot_conflict(err_slot_conflict[3]),
    .err_repeated_child(err_repeated_child[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // row 2
  reduce_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .in_valid(link_valid[4]),
    .in_data(link_word[4]),
    .in_credit(credit_return[4]),
    .ft_in_valid(link_valid[5]),
    .ft_in_data(link_word[5]),
    .ft_out_valid(east_in_valid[2]),
    .ft_out_data(east_in_word[2]),
    .ft_credit_in(east_in_credit[2]),
    .ft_credit_out(credit_return[5]),
    .out_valid(west_out_valid[2]),
    .out_data(west_out_word[2]),
    .mc_request(mc_request[4]),
    .mc_group(mc_group[4]),
    .mc_grant(mc_grant[4]),
    .err_op_mismatch(err_op_mismatch[4]),
    .err_slot_conflict(err_slot_conflict[4]),
    .err_repeated_child(err_repeated_child[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reduce_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .in_valid(east_in_valid[2]),
    .in_data(east_in_word[2]),
    .in_credit(east_in_credit[2]),
    .ft_in_valid(west_out_valid[2]),
    .ft_in_data(west_out_word[2]),
    .ft_out_valid(result_valid[4]),
    .ft_out_data(result_word[4]),
    .ft_credit_in(1'b0),
    .ft_credit_out(),
    .out_valid(result_valid[5]),
    .out_data(result_word[5]),
    .mc_request(mc_request[5]),
    .mc_group(mc_group[5]),
    .mc_grant(mc_grant[5]),
    .err_op_mismatch(err_op_mismatch[5]),
    .err_slot_conflict(err_slot_conflict[5]),
    .err_repeated_child(err_repeated_child[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // register the slices' error events
  always_ff @(posedge clk) begin
    if (!regs_rst_n) begin
      slice_error <= '0;
    end else begin
      slice_error <= err_op_mismatch | err_slot_conflict | err_repeated_child;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (err_op_mismatch[k]) begin
        slice_cause[k] <= CAUSE_OP_MISMATCH;
      end else if (err_slot_conflict[k]) begin
        slice_cause[k] <= CAUSE_SLOT_CONFLICT;
      end else begin
        slice_cause[k] <= CAUSE_REPEATED_CHILD;
      end
    end
  end

  // egress copy of the group table
  egress_table u_egress_table (
    .clk(clk),
    .scan_en(scan_en),
    .table_write(table_write),
    .table_index(table_index),
    .table_port_mask(table_entry.port_mask),
    .table_child(table_entry.egress_child),
    .read_index(egress_lookup_index),
    .read_port_mask(lookup_port_mask),
    .read_child(lookup_child)
  );

  // multicast allocator
  multicast_alloc u_alloc (
    .clk(clk),
    .rst_n(alloc_rst_n),
    .mc_request(mc_request),
    .mc_group(mc_group),
    .mc_grant(mc_grant),
    .lookup_index(egress_lookup_index),
    .lookup_port_mask(lookup_port_mask),
    .lookup_child(lookup_child),
    .arrive(arrive),
    .arrive_slice(arrive_slice),
    .arrive_child(arrive_child),
    .beat_loaded(beat_loaded)
  );

  // egress ports
  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    egress_port u_port (
      .clk(clk),
      .rst_n(egress_rst_n[p]),
      .scan_en(scan_en),
      .port_enable(port_enable),
      .result_valid(result_valid),
      .result_word(result_word),
      .arrive(arrive[p]),
      .arrive_slice(arrive_slice[p]),
      .arrive_child(arrive_child[p]),
      .beat_loaded(beat_loaded[p]),
      .port_valid(egress_valid[p]),
      .port_ready(egress_ready[p]),
      .port_header(egress_header[p]),
      .port_payload(egress_payload[p])
    );
  end

endmodule
