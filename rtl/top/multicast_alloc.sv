// Multicast allocator

module multicast_alloc import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0] mc_request,
  input  logic [SLICES-1:0][5:0] mc_group,
  output logic [SLICES-1:0] mc_grant,
  output logic [SLICES-1:0][5:0] lookup_index,
  input  logic [SLICES-1:0][3:0] lookup_port_mask,
  input  logic [SLICES-1:0][3:0] lookup_child,
  output logic [PORTS-1:0] arrive,
  output logic [PORTS-1:0][SLICES-1:0] arrive_slice,
  output logic [PORTS-1:0][3:0] arrive_child,
  input  logic [PORTS-1:0] beat_loaded
);

  // A grant picked in cycle D is at the slice in D + 1, and the slice's first beat leaves two cycles
  // later, so it reaches the top in D + 3 from an east slice and in D + 4 from a west slice, through
  // the east slice's feedthrough. The reservation is written in D + 1, one cycle behind the pick.
  localparam int EAST_FIRST = 3;
  localparam int WEST_FIRST = 4;
  localparam int POSITIONS = WEST_FIRST + BEATS - 2;
  localparam int FIFO_BEATS = 8;
  localparam logic [SLICES-1:0] WEST = 6'b010101;

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][3:0] head_port_mask;
  logic [SLICES-1:0][3:0] head_child;
  logic [SLICES-1:0] tail_valid;
  logic [SLICES-1:0][3:0] tail_port_mask;
  logic [SLICES-1:0][3:0] tail_child;

  logic [PORTS-1:0][POSITIONS-1:0] schedule_valid;
  logic [PORTS-1:0][POSITIONS-1:0][SLICES-1:0] schedule_slice;
  logic [PORTS-1:0][POSITIONS-1:0][3:0] schedule_child;
  logic [PORTS-1:0][3:0] space;
  logic [PORTS-1:0] free_east;
  logic [PORTS-1:0] free_west;

  logic [SLICES-1:0][1:0] link_busy;
  logic [2:0] pointer;
  logic [SLICES-1:0][3:0] served_port_mask;
  logic [SLICES-1:0][3:0] served_child;
  logic [SLICES-1:0] served_valid;
  logic [3:0] pointer_mask;
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] picked;
  logic picked_west;
  logic [3:0] picked_port_mask;
  logic [3:0] picked_child;

  // queue the requests of each slice, oldest at the head
  for (genvar k = 0; k < SLICES; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        tail_valid[k] <= 1'b0;
      end else if (pick[k]) begin
        head_valid[k] <= tail_valid[k] | mc_request[k];
        tail_valid[k] <= tail_valid[k] & mc_request[k];
      end else if (mc_request[k]) begin
        head_valid[k] <= 1'b1;
        tail_valid[k] <= head_valid[k];
      end
    end

    // Read the group entry as the request arrives and queue it with the request. A read at the head
    // of the queue put the table's 64-way multiplexer inside the one-cycle loop of the pick, which
    // missed the clock by 664 ps after placement, with the table and the queues placed apart.
    assign lookup_index[k] = mc_group[k];

    always_ff @(posedge clk) begin
      if (pick[k] & tail_valid[k]) begin
        head_port_mask[k] <= tail_port_mask[k];
        head_child[k] <= tail_child[k];
      end else if (mc_request[k] & (pick[k] | ~head_valid[k])) begin
        head_port_mask[k] <= lookup_port_mask[k];
        head_child[k] <= lookup_child[k];
      end
      if (mc_request[k]) begin
        tail_port_mask[k] <= lookup_port_mask[k];
        tail_child[k] <= lookup_child[k];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mc_request[k] |-> !(tail_valid[k] & ~pick[k]));
  end

  // find the ports that can take four beats at each column's arrival time
  for (genvar p = 0; p < PORTS; p++) begin : g_port_free
    logic space_ok;
    assign space_ok = (space[p] >= 4'(BEATS)) & ~picked_port_mask[p];
    assign free_east[p] = space_ok & ~|schedule_valid[p][POSITIONS-1:EAST_FIRST];
    assign free_west[p] = space_ok & ~|schedule_valid[p][POSITIONS-1:WEST_FIRST];
  end

  // The slice at the pointer keeps its ports from the others while it waits, and the pointer moves
  // on only once that slice is served or has nothing queued. Otherwise west slices, whose ports free
  // one cycle sooner, could hold a port from an east slice for good. The mask is the one read in the
  // cycle before, which only delays the hold by a cycle.
  always_comb begin
    pointer_mask = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (pointer == 3'(k)) begin
        pointer_mask = served_valid[k] ? served_port_mask[k] : '0;
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_candidate
    logic [PORTS-1:0] free;
    logic blocked;

    assign free = WEST[k] ? free_west : free_east;
    assign blocked = (pointer != 3'(k)) & (|(head_port_mask[k] & pointer_mask));
    assign candidate[k] = head_valid[k] & (link_busy[k] == 2'd0) & (&(~head_port_mask[k] | free)) & ~blocked;
  end

  // pick one slice a cycle, round robin from the pointer
  always_comb begin
    pick = '0;
    for (int offset = SLICES - 1; offset >= 0; offset--) begin
      logic [2:0] k;
      k = 3'((32'(pointer) + offset) % SLICES);
      if (candidate[k]) begin
        pick = '0;
        pick[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if ((pointer == 3'(k)) & (pick[k] | ~head_valid[k])) begin
          pointer <= (k == SLICES - 1) ? 3'd0 : 3'(k + 1);
        end
      end
    end
  end

  // grant, and keep each slice's link free for its four beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_grant <= '0;
      picked <= '0;
      link_busy <= '0;
    end else begin
      mc_grant <= pick;
      picked <= pick;
      for (int k = 0; k < SLICES; k++) begin
        if (pick[k]) begin
          link_busy[k] <= 2'(BEATS - 1);
        end else if (link_busy[k] != 2'd0) begin
          link_busy[k] <= link_busy[k] - 2'd1;
        end
      end
    end
  end

  // hold what each head read, for the reservation in the next cycle
  always_ff @(posedge clk) begin
    served_valid <= head_valid;
    served_port_mask <= head_port_mask;
    served_child <= head_child;
  end

  always_comb begin
    picked_port_mask = '0;
    picked_child = '0;
    for (int k = 0; k < SLICES; k++) begin
      picked_port_mask = picked_port_mask | (picked[k] ? served_port_mask[k] : '0);
      picked_child = picked_child | (picked[k] ? served_child[k] : '0);
    end
  end

  assign picked_west = |(picked & WEST);

  // schedule the arrivals at each port
  for (genvar p = 0; p < PORTS; p++) begin : g_schedule
    logic reserve;
    assign reserve = picked_port_mask[p];

    for (genvar j = 0; j < POSITIONS; j++) begin : g_position
      localparam int EAST_FROM = EAST_FIRST - 2;
      localparam int WEST_FROM = WEST_FIRST - 2;
      logic arriving;

      // Positions count from the cycle after the reservation, two behind the pick.
      assign arriving = reserve & (picked_west ? (j >= WEST_FROM) & (j < WEST_FROM + BEATS) : (j >= EAST_FROM) & (j < EAST_FROM + BEATS));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          schedule_valid[p][j] <= 1'b0;
        end else if (arriving) begin
          schedule_valid[p][j] <= 1'b1;
        end else if (j == POSITIONS - 1) begin
          schedule_valid[p][j] <= 1'b0;
        end else begin
          schedule_valid[p][j] <= schedule_valid[p][(j + 1) % POSITIONS];
        end
      end

      always_ff @(posedge clk) begin
        if (arriving) begin
          schedule_slice[p][j] <= picked;
          schedule_child[p][j] <= picked_child;
        end else begin
          schedule_slice[p][j] <= schedule_slice[p][(j + 1) % POSITIONS];
          schedule_child[p][j] <= schedule_child[p][(j + 1) % POSITIONS];
        end
      end
    end

    // Count each port's free FIFO entries less the beats reserved for it and not yet loaded.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space[p] <= 4'(FIFO_BEATS);
      end else begin
        space[p] <= space[p] - (reserve ? 4'(BEATS) : 4'd0) + 4'(beat_loaded[p]);
      end
    end

    assign arrive[p] = schedule_valid[p][0];
    assign arrive_slice[p] = schedule_slice[p][0];
    assign arrive_child[p] = schedule_child[p][0];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) space[p] <= 4'(FIFO_BEATS));
  end

endmodule
