// APB slave and registers

module regs_apb import reduce_pkg::*; (
  input  logic pclk,
  input  logic apb_reset_n,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  // ignore the reserved bits of written words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  output logic command_request,
  output logic command_release,
  output logic [5:0] command_index,
  output group_entry_t command_entry,
  input  logic command_ack,
  input  logic event_request,
  input  logic [SLICES-1:0] event_slice,
  input  logic [CHANNELS-1:0] event_ingress,
  input  logic event_no_free_slot,
  input  logic event_first_valid,
  input  logic [3:0] event_first_source,
  input  logic [2:0] event_first_cause,
  output logic event_ack
);

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERR_FIRST = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_SLOT_RELEASE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4152_4501;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(SLOTS), 4'(SLICES), 4'(LANES)};

  // synchronize the core side's handshake signals
  logic command_done;
  logic event_seen;

  sync_bit u_ack_sync (
    .clk(pclk),
    .data_in(command_ack),
    .data_out(command_done)
  );

  sync_bit u_request_sync (
    .clk(pclk),
    .data_in(event_request),
    .data_out(event_seen)
  );

  // decode the address
  logic select_group;
  logic select_group_ctrl;
  logic select_group_map;
  logic select_release;
  logic select_err_status;
  logic select_err_first;
  logic select_irq_enable;

  assign select_group = (apb_paddr[11:9] == 3'b010) & (apb_paddr[1:0] == 2'b00);
  assign select_group_ctrl = select_group & ~apb_paddr[2];
  assign select_group_map = select_group & apb_paddr[2];
  assign select_release = apb_paddr == ADDR_SLOT_RELEASE;
  assign select_err_status = apb_paddr == ADDR_ERR_STATUS;
  assign select_err_first = apb_paddr == ADDR_ERR_FIRST;
  assign select_irq_enable = apb_paddr == ADDR_IRQ_ENABLE;

  // check the access
  logic core_in_reset;
  logic core_access;
  logic range_error;
  logic access_error;
  logic command_access;

  assign core_in_reset = ~core_reset_n;
  assign core_access = select_group_ctrl | select_release;
  assign range_error = (select_group_map & ((apb_pwdata[19:16] > 4'd8) | (apb_pwdata[8:0] > 9'(SLOT_INDEXES - 1))))
                     | (select_release & (apb_pwdata[2:0] > 3'(SLICES - 1)));
  assign access_error = (core_access & core_in_reset) | (apb_pwrite & range_error);
  assign command_access = apb_pwrite & core_access & ~access_error;

  // sequence the access
  logic access_open;
  logic command_idle;
  logic command_start;
  logic command_finish;
  logic access_finish;
  logic access_end;
  logic register_write;

  assign access_open = apb_psel & ~apb_pready & ~command_request;
  assign command_idle = ~command_request & ~command_done;
  assign command_start = access_open & command_access & command_idle;
  assign command_finish = command_request & (core_in_reset | command_done);
  assign access_finish = access_open & ~command_access;
  assign access_end = apb_psel & apb_penable & apb_pready;
  assign register_write = access_finish & apb_pwrite & ~access_error;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (access_finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= access_error;
    end else if (command_finish) begin
      apb_pready <= 1'b1;
      apb_pslverr <= core_in_reset;
    end else if (access_end) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Drop a request that the core reset caught without waiting for its acknowledge. The reset outlasts
  // the round trip, so a late acknowledge has gone before the next request starts.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      command_request <= 1'b0;
    end else if (command_start) begin
      command_request <= 1'b1;
    end else if (command_finish) begin
      command_request <= 1'b0;
    end
  end

  // stage GROUP_MAP for the next GROUP_CTRL
  logic [3:0] staging_window_log2;
  logic [8:0] staging_base;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      staging_window_log2 <= '0;
      staging_base <= '0;
    end else if (register_write && select_group_map) begin
      staging_window_log2 <= apb_pwdata[19:16];
      staging_base <= apb_pwdata[8:0];
    end
  end

  // hold the command for the core side
  logic command_clk;

  clock_gate u_command_gate (
    .clk(pclk),
    .enable(command_start),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  // Copy the staging register too, because a presetn during the request clears it.
  always_ff @(posedge command_clk) begin
    command_release <= select_release;
    command_index <= apb_paddr[8:3];
    command_entry.valid <= apb_pwdata[31];
    command_entry.port_mask <= apb_pwdata[27:24];
    command_entry.egress_child <= apb_pwdata[19:16];
    command_entry.expected <= apb_pwdata[15:0];
    command_entry.window_log2 <= staging_window_log2;
    command_entry.base <= staging_base;
  end

  // store IRQ_ENABLE
  logic irq_enable;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      irq_enable <= 1'b0;
    end else if (register_write && select_irq_enable) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  // take an event collection from the core side
  logic event_take;
  assign event_take = event_seen & ~event_ack;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      event_ack <= 1'b0;
    end else begin
      event_ack <= event_seen;
    end
  end

  // Let a new event win over a clear of ERR_STATUS in the same cycle, so that no event is lost.
  logic [SLICES-1:0] error_slice;
  logic [CHANNELS-1:0] error_ingress;
  logic error_no_free_slot;
  logic status_clear;

  assign status_clear = register_write & select_err_status;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      error_slice <= '0;
      error_ingress <= '0;
      error_no_free_slot <= 1'b0;
    end else begin
      error_slice <= (error_slice & ~(status_clear ? apb_pwdata[5:0] : '0)) | (event_take ? event_slice : '0);
      error_ingress <= (error_ingress & ~(status_clear ? apb_pwdata[11:8] : '0)) | (event_take ? event_ingress : '0);
      error_no_free_slot <= (error_no_free_slot & ~(status_clear & apb_pwdata[16])) | (event_take & event_no_free_slot);
    end
  end

  // Let a first error that arrives with a clear of ERR_FIRST become the new first error.
  logic first_valid;
  logic [3:0] first_source;
  logic [2:0] first_cause;
  logic first_clear;
  logic first_load;

  assign first_clear = register_write & select_err_first & apb_pwdata[31];
  assign first_load = event_take & event_first_valid & (~first_valid | first_clear);

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      first_valid <= 1'b0;
      first_source <= '0;
      first_cause <= '0;
    end else if (first_load) begin
      first_valid <= 1'b1;
      first_source <= event_first_source;
      first_cause <= event_first_cause;
    end else if (first_clear) begin
      first_valid <= 1'b0;
      first_source <= '0;
      first_cause <= '0;
    end
  end

  // drive the interrupt
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & ((|error_slice) | (|error_ingress));
    end
  end

  // Register which register is read, once a cycle, and build the read data from it. A read is decoded
  // in its setup cycle and completes in the next, so the access phase always shows its own address.
  logic read_id;
  logic read_config;
  logic read_status;
  logic read_err_status;
  logic read_err_first;
  logic read_irq_enable;

  always_ff @(posedge pclk) begin
    read_id <= apb_paddr == ADDR_ID;
    read_config <= apb_paddr == ADDR_CONFIG;
    read_status <= apb_paddr == ADDR_STATUS;
    read_err_status <= select_err_status;
    read_err_first <= select_err_first;
    read_irq_enable <= select_irq_enable;
  end

  assign apb_prdata = ({32{read_id}} & ID_VALUE)
                    | ({32{read_config}} & CONFIG_VALUE)
                    | ({32{read_status}} & {31'd0, core_in_reset})
                    | ({32{read_err_status}} & {15'd0, error_no_free_slot, 4'd0, error_ingress, 2'd0, error_slice})
                    | ({32{read_err_first}} & {first_valid, 19'd0, first_source, 5'd0, first_cause})
                    | ({32{read_irq_enable}} & {31'd0, irq_enable});

endmodule
