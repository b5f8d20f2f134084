// Error events, clk side

module regs_event import reduce_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic [SLICES-1:0] slice_error,
  input  logic [SLICES-1:0][2:0] slice_cause,
  input  logic [CHANNELS-1:0] ingress_error,
  input  logic [CHANNELS-1:0][2:0] ingress_cause,
  input  logic no_free_slot,
  output logic event_request,
  output logic [SLICES-1:0] event_slice,
  output logic [CHANNELS-1:0] event_ingress,
  output logic event_no_free_slot,
  output logic event_first_valid,
  output logic [3:0] event_first_source,
  output logic [2:0] event_first_cause,
  input  logic event_ack
);

  // synchronize the acknowledge
  logic ack_seen;

  sync_bit u_ack_sync (
    .clk(clk),
    .data_in(event_ack),
    .data_out(ack_seen)
  );

  // pick the lowest source code of this cycle
  logic cycle_first_valid;
  logic [3:0] cycle_first_source;
  logic [2:0] cycle_first_cause;

  assign cycle_first_valid = (|slice_error) | (|ingress_error);

  always_comb begin
    cycle_first_source = 4'd0;
    cycle_first_cause = 3'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (ingress_error[c]) begin
        cycle_first_source = 4'd8 + 4'(c);
        cycle_first_cause = ingress_cause[c];
      end
    end
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (slice_error[s]) begin
        cycle_first_source = 4'(s);
        cycle_first_cause = slice_cause[s];
      end
    end
  end

  // collect events until the handshake is free
  logic [SLICES-1:0] pending_slice;
  logic [CHANNELS-1:0] pending_ingress;
  logic pending_no_free_slot;
  logic pending_first_valid;
  logic [3:0] pending_first_source;
  logic [2:0] pending_first_cause;
  logic pending_any;
  logic cycle_any;
  logic handover;

  // Keep a flag of any pending event beside the bits, because the handover loads some 40 flops and
  // must start at a flop rather than at an OR of the bits.
  assign cycle_any = cycle_first_valid | no_free_slot;
  assign handover = pending_any & ~event_request & ~ack_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_slice <= '0;
      pending_ingress <= '0;
      pending_no_free_slot <= 1'b0;
      pending_first_valid <= 1'b0;
      pending_any <= 1'b0;
    end else if (handover) begin
      pending_slice <= slice_error;
      pending_ingress <= ingress_error;
      pending_no_free_slot <= no_free_slot;
      pending_first_valid <= cycle_first_valid;
      pending_any <= cycle_any;
    end else begin
      pending_slice <= pending_slice | slice_error;
      pending_ingress <= pending_ingress | ingress_error;
      pending_no_free_slot <= pending_no_free_slot | no_free_slot;
      pending_first_valid <= pending_first_valid | cycle_first_valid;
      pending_any <= pending_any | cycle_any;
    end
  end

  // keep the first error of the collection
  always_ff @(posedge clk) begin
    if (handover || !pending_first_valid) begin
      pending_first_source <= cycle_first_source;
      pending_first_cause <= cycle_first_cause;
    end
  end

  // hold the collection for pclk while the request is up
  always_ff @(posedge clk) begin
    if (handover) begin
      event_slice <= pending_slice;
      event_ingress <= pending_ingress;
      event_no_free_slot <= pending_no_free_slot;
      event_first_valid <= pending_first_valid;
      event_first_source <= pending_first_source;
      event_first_cause <= pending_first_cause;
    end
  end

  // raise the request, drop it on the acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_request <= 1'b0;
    end else if (handover) begin
      event_request <= 1'b1;
    end else if (ack_seen) begin
      event_request <= 1'b0;
    end
  end

endmodule
