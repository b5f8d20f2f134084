// Four-state reset check of the engine

`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic in_valid [4];
  logic in_ready [4];
  logic [63:0] in_header [4];
  logic [255:0] in_payload [4];
  logic out_valid [4];
  logic out_ready [4];
  logic [63:0] out_header [4];
  logic [255:0] out_payload [4];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [28:0] scan_out;
  bit checking = 1'b0;
  int unknown_count = 0;
  int results = 0;

  reduce_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ingress0_valid(in_valid[0]),
    .ingress0_ready(in_ready[0]),
    .ingress0_header(in_header[0]),
    .ingress0_payload(in_payload[0]),
    .ingress1_valid(in_valid[1]),
    .ingress1_ready(in_ready[1]),
    .ingress1_header(in_header[1]),
    .ingress1_payload(in_payload[1]),
    .ingress2_valid(in_valid[2]),
    .ingress2_ready(in_ready[2]),
    .ingress2_header(in_header[2]),
    .ingress2_payload(in_payload[2]),
    .ingress3_valid(in_valid[3]),
    .ingress3_ready(in_ready[3]),
    .ingress3_header(in_header[3]),
    .ingress3_payload(in_payload[3]),
    .egress0_valid(out_valid[0]),
    .egress0_ready(out_ready[0]),
    .egress0_header(out_header[0]),
    .egress0_payload(out_payload[0]),
    .egress1_valid(out_valid[1]),
    .egress1_ready(out_ready[1]),
    .egress1_header(out_header[1]),
    .egress1_payload(out_payload[1]),
    .egress2_valid(out_valid[2]),
    .egress2_ready(out_ready[2]),
    .egress2_header(out_header[2]),
    .egress2_payload(out_payload[2]),
    .egress3_valid(out_valid[3]),
    .egress3_ready(out_ready[3]),
    .egress3_header(out_header[3]),
    .egress3_payload(out_payload[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(29'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #0.4165 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = 1'b0;
      in_header[c] = 64'd0;
      in_payload[c] = 256'd0;
      out_ready[c] = 1'b0;
    end
  end

  // unknown control outputs
  function automatic void check_known(input string clock_name);
    string found;
    found = "";
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(in_ready[k])) found = {found, $sformatf(" ingress%0d_ready", k)};
      if ($isunknown(out_valid[k])) found = {found, $sformatf(" egress%0d_valid", k)};
    end
    if ($isunknown(apb_pready)) found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(irq)) found = {found, " irq"};
    if (found != "") begin
      unknown_count++;
      if (unknown_count <= 10) $error("unknown at %s edge, %0t:%s", clock_name, $realtime, found);
    end
  endfunction

  always @(posedge clk) if (checking) check_known("clk");
  always @(posedge pclk) if (checking) check_known("pclk");

  // results seen at egress
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) if (checking && out_valid[p] === 1'b1 && out_ready[p] === 1'b1) results++;
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) $error("APB access to 0x%03h never completed", addr);
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_chunk(input int channel, input logic [63:0] header);
    int beat;
    beat = 0;
    @(negedge clk);
    while (beat < 4) begin
      in_valid[channel] = 1'b1;
      in_header[channel] = header;
      in_payload[channel] = {8{32'h3F80_0000 + beat}};
      @(posedge clk);
      if (in_ready[channel] === 1'b1) beat++;
      @(negedge clk);
    end
    in_valid[channel] = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    $timeformat(-9, 3, " ns", 0);

    // hold both resets from power-up with the clocks running
    #60;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("resets released at %0t", $realtime);

    // keep egress held back for a while, so that a register left unknown stays so
    repeat (40) @(posedge clk);
    for (int p = 0; p < 4; p++) out_ready[p] = 1'b1;

    // write two groups and enable the interrupt
    apb(1'b1, 12'h404, 32'h0003_0000, rdata);
    apb(1'b1, 12'h400, 32'h8F03_0001, rdata);
    apb(1'b1, 12'h40C, 32'h0002_0010, rdata);
    apb(1'b1, 12'h408, 32'h8502_0003, rdata);
    apb(1'b1, 12'h018, 32'h0000_0001, rdata);

    // send a little traffic, one chunk with a bad child
    fork
      send_chunk(0, 64'h0000_0000_0000_0000);
      send_chunk(1, 64'h0000_0000_0000_0001);
      send_chunk(2, 64'h0000_0001_0000_0001);
      send_chunk(3, 64'h0000_0005_0000_0000);
    join
    repeat (20) @(posedge clk);
    out_ready[1] = 1'b0;
    send_chunk(0, 64'h0000_0000_0001_0000);
    repeat (30) @(posedge clk);
    out_ready[1] = 1'b1;
    repeat (40) @(posedge clk);
    apb(1'b0, 12'h010, 32'd0, rdata);
    $display("ERR_STATUS 0x%08h, irq %b, %0d egress beats", rdata, irq, results);
    if (rdata !== 32'h0000_0800) $error("ERR_STATUS reads 0x%08h, expected 0x00000800", rdata);
    if (results != 40) $error("%0d egress beats, expected 40", results);
    apb(1'b1, 12'h010, 32'hFFFF_FFFF, rdata);
    repeat (100) @(posedge clk);

    if (unknown_count == 0) $display("no unknown control output after reset");
    else $error("%0d edges with an unknown control output", unknown_count);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
