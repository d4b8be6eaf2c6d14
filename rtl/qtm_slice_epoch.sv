// The epoch controller flips the epoch register every EPOCH_LEN cycles in
// counter mode, or one cycle after each rising edge of tmr_epoch in timer mode.
// A timer pulse that would flip less than 2048 cycles after the last flip is
// counted as early and ignored. Each flip captures tmr_time and reaches the
// partitions through the flip register and one repeater per partition.
module qtm_slice_epoch (
  input  logic            core_clk,
  input  logic            core_reset_n,
  input  logic            scan_en,
  input  logic            tmr_epoch,
  input  logic [31:0]     tmr_time,
  input  logic            timer_mode,
  input  logic [23:0]     epoch_length,
  output logic            flip_set,
  output logic [31:0]     epoch_number,
  output logic [30:0]     swept_epoch,
  output logic [31:0]     epoch_time,
  output logic [31:0]     early_count,
  output logic [15:0]     flip_age,
  output logic [31:0]     time_sample,
  output logic [3:0]      pipe_flip,
  output logic [3:0][1:0] pipe_tag
);

  logic        pulse_sample;
  logic        pulse_previous;
  logic        pulse_rise;
  logic [23:0] epoch_age;
  logic [23:0] age_next;
  logic        length_reached;
  logic        window_open;
  logic        flip;
  logic [1:0]  flip_tag;
  logic [31:0] epoch_following;
  logic        epoch_clock;

  // Timer port registers
  always_ff @(posedge core_clk) begin
    pulse_sample <= tmr_epoch;
    pulse_previous <= pulse_sample;
    time_sample <= tmr_time;
  end

  assign pulse_rise = pulse_sample & ~pulse_previous;

  // Flip decision
  // epoch_age is the number of edges since the last flip, so a flip at edge E
  // sees E - f here. Reset counts as a flip at edge R + 1.
  assign window_open = |epoch_age[23:11];
  assign flip_set = timer_mode ? pulse_rise & window_open : length_reached;

  always_comb begin
    if (flip_set) begin
      age_next = 24'd1;
    end else if (&epoch_age) begin
      age_next = epoch_age;
    end else begin
      age_next = epoch_age + 24'd1;
    end
  end

  // The length compare is registered a cycle ahead to keep flip_set shallow,
  // since it fans out to every histogram valid bit.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      epoch_age <= 24'd1;
      length_reached <= 1'b0;
    end else begin
      epoch_age <= age_next;
      length_reached <= age_next >= epoch_length;
    end
  end

  // Epoch register and counters
  // epoch_following holds epoch_number + 1 from the cycle after each change,
  // so a flip only selects it and the 32-bit increment starts from registers
  // alone. With the increment behind flip_set, synthesis put the flip decision
  // at the head of its carry chain and the path missed setup at the top by
  // 6.9 ps. Flips are at least 2048 cycles apart (window_open, and the
  // register block's floor on epoch_length), so the value is always ready.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      epoch_number <= 32'd0;
      epoch_following <= 32'd1;
      flip <= 1'b0;
      flip_tag <= 2'd0;
      early_count <= 32'd0;
    end else begin
      flip <= flip_set;
      epoch_following <= epoch_number + 32'd1;
      if (flip_set) begin
        epoch_number <= epoch_following;
        flip_tag <= epoch_following[1:0];
      end
      if (timer_mode && pulse_rise && !window_open) begin
        early_count <= early_count + 32'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      flip_age <= 16'd0;
    end else if (flip_set) begin
      flip_age <= 16'd1;
    end else if (!(&flip_age)) begin
      flip_age <= flip_age + 16'd1;
    end
  end

  // Flip capture
  qtm_clock_gate u_epoch_gate (
    .clk        (core_clk),
    .enable     (flip_set | flip | !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (epoch_clock)
  );

  always_ff @(posedge epoch_clock) begin
    if (!core_reset_n) begin
      swept_epoch <= 31'd0;
      epoch_time <= 32'd0;
    end else begin
      if (flip_set) begin
        swept_epoch <= epoch_number[30:0];
      end
      if (flip) begin
        epoch_time <= time_sample;
      end
    end
  end

  // Repeaters, one per partition
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pipe_flip <= 4'd0;
      pipe_tag <= '0;
    end else begin
      pipe_flip <= {4{flip}};
      pipe_tag <= {4{flip_tag}};
    end
  end

endmodule
