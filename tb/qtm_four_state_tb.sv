`timescale 1ps/1ps
// Four-state testbench of qtm_slice: no control signal is unknown once reset has been held
module qtm_four_state_tb;

  localparam int CORE_HIGH = 455;
  localparam int CORE_LOW = 454;
  localparam int HCLK_HALF = 1000;

  // Shortest resets that the interface allows
  localparam int RESET_CORE_EDGES = 16;
  localparam int RESET_HCLK_EDGES = 8;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  event_valid = '0;
  logic [8:0]  event_queue [4];
  logic [6:0]  event_delta [4];
  logic        tmr_epoch = 1'b0;
  logic [31:0] tmr_time = '0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_burst;
  logic [48:0] scan_out;

  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      event_queue[pipe] = '0;
      event_delta[pipe] = '0;
    end
  end

  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always #HCLK_HALF hclk = ~hclk;

  always @(posedge core_clk) begin
    tmr_time <= tmr_time + 1;
  end

  // The only slave on the bus, so its ready is the bus ready.
  qtm_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .evt0_valid   (event_valid[0]),
    .evt0_queue   (event_queue[0]),
    .evt0_delta   (event_delta[0]),
    .evt1_valid   (event_valid[1]),
    .evt1_queue   (event_queue[1]),
    .evt1_delta   (event_delta[1]),
    .evt2_valid   (event_valid[2]),
    .evt2_queue   (event_queue[2]),
    .evt2_delta   (event_delta[2]),
    .evt3_valid   (event_valid[3]),
    .evt3_queue   (event_queue[3]),
    .evt3_delta   (event_delta[3]),
    .tmr_epoch    (tmr_epoch),
    .tmr_time     (tmr_time),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq_burst    (irq_burst),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (49'd0),
    .scan_out     (scan_out)
  );

  // Watched signals
  // Ports first, then the slice's own handshakes and every partition's
  // control ports in both directions. Data buses are left out, because they
  // may be unknown while their valid is low.
  localparam int WATCHED = 36;
  logic [WATCHED-1:0] watched;
  string              watched_name [WATCHED];
  string              pipe_port [7] = '{"rst_n", "ep_flip", "exp_valid", "exp_ready", "bst_valid", "cfg_valid", "cfg_done"};

  assign watched = {
    ahb_hreadyout,
    ahb_hresp,
    irq_burst,
    dut.core_reset_n,
    dut.flip_set,
    dut.request,
    dut.acknowledge,
    dut.irq_pending,
    dut.pipe_reset_n,
    dut.pipe_flip,
    dut.exp_valid,
    dut.exp_ready,
    dut.bst_valid,
    dut.cfg_valid,
    dut.cfg_done
  };

  initial begin
    int bit_index;
    watched_name[35] = "ahb_hreadyout";
    watched_name[34] = "ahb_hresp";
    watched_name[33] = "irq_burst";
    watched_name[32] = "core_reset_n";
    watched_name[31] = "flip_set";
    watched_name[30] = "request";
    watched_name[29] = "acknowledge";
    watched_name[28] = "irq_pending";
    bit_index = 27;
    foreach (pipe_port[group]) begin
      for (int pipe = 3; pipe >= 0; pipe--) begin
        watched_name[bit_index] = $sformatf("u_pipe%0d.%s", pipe, pipe_port[group]);
        bit_index--;
      end
    end
  end

  // Check at every falling edge of either clock once the first reset has
  // been held for its minimum length.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  bit [WATCHED-1:0] reported = '0;
  bit [WATCHED-1:0] seen_low = '0;
  bit [WATCHED-1:0] seen_high = '0;

  task automatic check_watched(string clock_name);
    if (checking) begin
      samples++;
      seen_low |= ~watched;
      seen_high |= watched;
    end
    if (checking && $isunknown(watched)) begin
      unknown_samples++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index]) && !reported[index]) begin
          reported[index] = 1'b1;
          $display("UNKNOWN %s is %b at %0t ps (%s low)", watched_name[index], watched[index], $time, clock_name);
        end
      end
    end
  endtask

  always @(negedge core_clk) check_watched("core_clk");
  always @(negedge hclk) check_watched("hclk");

  // AHB-Lite master
  // Single transfers only. The address phase is driven after the rising edge
  // and the data phase ends on the first edge with ready high.
  int unknown_reads = 0;
  int refused = 0;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwdata <= write_data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, '0, data, response);
    if (response !== 1'b0) begin
      refused++;
      $display("ERROR read of 0x%04h answered %b at %0t ps", address, response, $time);
    end else if ($isunknown(data)) begin
      unknown_reads++;
      $display("UNKNOWN read of 0x%04h returned %h at %0t ps", address, data, $time);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;
    ahb_transfer(1'b1, address, data, unused, response);
    if (response !== 1'b0) begin
      refused++;
      $display("ERROR write of 0x%04h answered %b at %0t ps", address, response, $time);
    end
  endtask

  // Register reads that cross into the core and into every partition
  task automatic read_registers();
    logic [31:0] data;
    ahb_read(16'h0000, data);
    if (data !== 32'h51540001) begin
      $display("NOTE ID read %h", data);
    end
    ahb_read(16'h0004, data);
    ahb_read(16'h000C, data);
    ahb_read(16'h0028, data);
    for (int pipe = 0; pipe < 4; pipe++) begin
      ahb_read(16'h1000 + 16'h0100 * pipe, data);
      ahb_read(16'h1000 + 16'h0100 * pipe + 16'h0014, data);
    end
  endtask

  // Light event traffic on every pipe, on queues 0 to last_queue
  task automatic events(input int cycles, input int last_queue);
    repeat (cycles) begin
      @(posedge core_clk);
      for (int pipe = 0; pipe < 4; pipe++) begin
        event_valid[pipe] <= ($urandom_range(3) == 0);
        event_queue[pipe] <= $urandom_range(last_queue);
        event_delta[pipe] <= $urandom_range(12) - 4;
      end
    end
    @(posedge core_clk);
    event_valid <= '0;
  endtask

  // Reset of one or both domains, held for the minimum length. core_rst_n
  // is released between core edges and hresetn in step with hclk.
  task automatic hold_reset(input bit core, input bit ahb);
    int core_edges = 0;
    int hclk_edges = 0;
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ahb && hresetn) begin
      @(posedge hclk);
      hresetn <= 1'b0;
    end
    fork
      while (core_edges < RESET_CORE_EDGES) begin
        @(posedge core_clk);
        core_edges++;
      end
      while (hclk_edges < RESET_HCLK_EDGES) begin
        @(posedge hclk);
        hclk_edges++;
      end
    join
    if (ahb) begin
      hresetn <= 1'b1;
    end
    if (core) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    logic        response;
    int          waited;

    hold_reset(1'b1, 1'b1);
    checking = 1'b1;
    $display("reset released at %0t ps, watching:", $time);
    for (int index = WATCHED - 1; index >= 0; index--) begin
      $display("  %s", watched_name[index]);
    end

    // Reset walk and idle
    repeat (200) @(posedge core_clk);
    read_registers();

    // Profile 0 raises bursts at depth 8, and one unread log entry raises the interrupt.
    for (int pipe = 0; pipe < 4; pipe++) begin
      ahb_write(16'h1040 + 16'h0100 * pipe, 32'd8);
      ahb_write(16'h1060 + 16'h0100 * pipe, 32'd2);
    end
    ahb_write(16'h001C, 32'd1);
    ahb_write(16'h0008, 32'd2048);

    // Unmapped address
    ahb_transfer(1'b0, 16'h0F00, '0, data, response);
    if (response !== 1'b1) begin
      $display("NOTE unmapped read answered %b", response);
    end

    // Light traffic through one epoch of the shortest length and its sweep
    events(600, 63);
    waited = 0;
    data = '0;
    while (data !== 32'd1 && waited < 40) begin
      repeat (100) @(posedge core_clk);
      ahb_read(16'h000C, data);
      waited++;
    end
    $display("EPOCH_NUM %0d at %0t ps", data, $time);
    events(400, 511);
    repeat (1100) @(posedge core_clk);
    read_registers();
    ahb_read(16'h0040, data);
    ahb_read(16'h0080, data);
    ahb_read(16'h2000, data);
    ahb_read(16'h2004, data);
    ahb_write(16'h002C, 32'd1);
    ahb_write(16'h001C, 32'd0);
    ahb_write(16'h002C, 32'd1);

    // Core reset alone in mid-traffic, with a transfer while it is held
    fork
      events(60, 511);
      begin
        repeat (20) @(posedge core_clk);
        hold_reset(1'b1, 1'b0);
      end
      begin
        repeat (25) @(posedge core_clk);
        ahb_transfer(1'b0, 16'h0000, '0, data, response);
        $display("read in core reset answered %b", response);
      end
    join
    repeat (200) @(posedge core_clk);
    read_registers();

    // AHB reset alone in the data phase of a crossing read
    fork
      ahb_transfer(1'b0, 16'h1000, '0, data, response);
      begin
        repeat (3) @(posedge hclk);
        hold_reset(1'b0, 1'b1);
      end
    join
    read_registers();
    events(100, 511);
    repeat (50) @(posedge core_clk);

    for (int index = WATCHED - 1; index >= 0; index--) begin
      if (!(seen_low[index] && seen_high[index])) begin
        $display("NOTE %s never changed", watched_name[index]);
      end
    end
    $display("four_state: %0d samples of %0d signals, %0d with an unknown, %0d unknown reads, %0d refused transfers",
             samples, WATCHED, unknown_samples, unknown_reads, refused);
    if (unknown_samples || unknown_reads || refused) begin
      $display("FOUR-STATE FAIL");
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FOUR-STATE FAIL time-out at %0t ps", $time);
    $fatal(1);
  end

endmodule

// Kit clock gate, as its Liberty describes it: a latch open while CLK is low
// holds ENA or SE, and GCLK is CLK and the latch. The kit's own Verilog model
// uses timing-check delayed nets that Icarus does not elaborate.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
