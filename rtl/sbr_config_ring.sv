module sbr_config_ring #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [15:0] west_ring_data,
  input  logic        west_ring_valid,
  input  logic        west_ring_start,
  output logic [15:0] east_ring_data,
  output logic        east_ring_valid,
  output logic        east_ring_start,
  output logic [4:0]  tap_read_index,
  input  logic [9:0]  tap_read_value,
  input  logic        capture_armed,
  input  logic        capture_running,
  input  logic        capture_done,
  input  logic        capture_busy,
  output logic        capture_read,
  output logic [9:0]  capture_read_address,
  input  logic [15:0] capture_read_data,
  input  logic [4:0]  index,
  input  logic        index_known,
  input  logic [3:0]  metal_revision,
  output logic        write_a_valid,
  output logic [5:0]  write_a_index,
  output logic [9:0]  write_a_data,
  output logic        write_b_valid,
  output logic [5:0]  write_b_index,
  output logic [9:0]  write_b_data,
  output logic [5:0]  skew0,
  output logic [5:0]  skew1,
  output logic        skew0_write,
  output logic        skew1_write,
  output logic        west_end,
  output logic        east_end,
  output logic        run,
  output logic        enable,
  output logic [1:0]  step,
  output logic        arm
);

  localparam logic [5:0] SKEW0_ADDRESS   = 6'h20;
  localparam logic [5:0] SKEW1_ADDRESS   = 6'h21;
  localparam logic [5:0] MODE_ADDRESS    = 6'h22;
  localparam logic [5:0] CAPTURE_ADDRESS = 6'h23;
  localparam logic [5:0] STATUS_ADDRESS  = 6'h24;
  localparam logic [5:0] STEP_ADDRESS    = 6'h25;

  logic [15:0] ring_data;
  logic        ring_valid;
  logic        ring_start;
  logic        header_flit;
  logic        address_flit;
  logic        data_flit;
  logic        response_flit;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [1:0]  packet_opcode;
  logic        packet_broadcast;
  logic [4:0]  packet_count;
  logic        targeted;
  logic        read_targeted;
  logic        write_packet;
  logic        register_space;
  logic        capture_space;
  logic [5:0]  register_index;
  logic        writable;
  logic        tap_space;
  logic        control_space;
  logic        tap_present;
  logic        control_writable;
  logic [15:0] tap_extended;
  logic [15:0] register_value;
  logic [5:0]  write_index;
  logic        write_allowed;
  logic [15:0] read_data;
  logic [15:0] read_data_next;
  logic [15:0] forward_data;
  logic        capture_wait;
  logic        replace;
  logic        pending_load;
  logic        pending_fire;
  logic        pending_valid;
  logic [4:0]  pending_count;
  logic [5:0]  pending_index;
  logic        pending_allowed;
  logic [9:0]  pending_data;
  logic        hit_a_skew0;
  logic        hit_b_skew0;
  logic        hit_a_skew1;
  logic        hit_b_skew1;
  logic        hit_a_mode;
  logic        hit_b_mode;
  logic        hit_a_capture;
  logic        hit_b_capture;
  logic        hit_a_step;
  logic        hit_b_step;
  logic        mode_write;
  logic        step_write;
  logic [5:0]  skew0_data;
  logic [5:0]  skew1_data;
  logic [3:0]  mode_data;
  logic [1:0]  step_data;
  logic        config_enable;
  logic        config_clk;

  // flit register of the parser
  always_ff @(posedge clk) begin
    ring_data <= west_ring_data;
  end

  // a flit outside any open packet is dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_valid <= 1'b0;
      ring_start <= 1'b0;
    end else begin
      ring_valid <= west_ring_valid && (west_ring_start || (phase_next != 2'd0));
      ring_start <= west_ring_valid && west_ring_start;
    end
  end

  // forwarded flit, with the header's count decremented and the response of a
  // read to this instance replaced by the value read
  always_ff @(posedge clk) begin
    if (replace) begin
      forward_data <= read_data_next;
    end else if (west_ring_start) begin
      forward_data <= {west_ring_data[15:13], west_ring_data[12:8] - 5'd1, west_ring_data[7:0]};
    end else begin
      forward_data <= west_ring_data;
    end
  end

  assign east_ring_data = forward_data;
  assign east_ring_valid = ring_valid;
  assign east_ring_start = ring_start;

  // packet parser
  assign header_flit = ring_valid && ring_start;
  assign address_flit = ring_valid && !ring_start && (phase == 2'd1);
  assign data_flit = ring_valid && !ring_start && (phase == 2'd2);
  assign response_flit = ring_valid && !ring_start && (phase == 2'd3);

  always_comb begin
    if (header_flit) begin
      phase_next = 2'd1;
    end else if (address_flit) begin
      phase_next = 2'd2;
    end else if (data_flit) begin
      phase_next = 2'd3;
    end else if (response_flit) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase            <= 2'd0;
      packet_opcode    <= 2'd0;
      packet_broadcast <= 1'b0;
      packet_count     <= 5'd0;
    end else begin
      phase <= phase_next;
      if (header_flit) begin
        packet_opcode    <= ring_data[15:14];
        packet_broadcast <= ring_data[13];
        packet_count     <= ring_data[12:8];
      end
    end
  end

  assign targeted = (packet_count == 5'd0);
  assign read_targeted = (packet_opcode == 2'd1) && !packet_broadcast && targeted;
  assign write_packet = (packet_opcode == 2'd0);

  // address decode
  assign register_space = (ring_data[15:6] == 10'd0);
  assign capture_space = (ring_data[15:10] == 6'b000001);
  assign register_index = ring_data[5:0];
  assign tap_read_index = ring_data[4:0];

  assign tap_space = register_space && !register_index[5];
  assign control_space = register_space && register_index[5];
  assign tap_present = (register_index[2:0] < 3'(TAPS));
  assign control_writable = (register_index[4:2] == 3'd0) || (register_index[4:0] == 5'h05);
  assign writable = (tap_space && tap_present) || (control_space && control_writable);
  assign tap_extended = {{6{tap_read_value[9]}}, tap_read_value};

  always_comb begin
    register_value = 16'd0;
    if (tap_space) begin
      register_value = tap_extended;
    end else if (control_space) begin
      case (register_index)
        SKEW0_ADDRESS: register_value = {10'd0, skew0};
        SKEW1_ADDRESS: register_value = {10'd0, skew1};
        MODE_ADDRESS: register_value = {12'd0, enable, run, east_end, west_end};
        CAPTURE_ADDRESS: register_value = {13'd0, capture_done, capture_running, capture_armed};
        STATUS_ADDRESS: register_value = {metal_revision, 4'(TAPS), 2'd0, index_known, index};
        STEP_ADDRESS: register_value = {14'd0, step};
        default: register_value = 16'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (address_flit) begin
      write_index   <= register_index;
      write_allowed <= writable;
    end
  end

  // capture data arrive one cycle after the read, and they read 0 while the
  // capture writes, which keeps the single port free
  assign capture_read = address_flit && read_targeted && capture_space && !capture_busy;
  assign capture_read_address = ring_data[9:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_wait <= 1'b0;
    end else begin
      capture_wait <= capture_read;
    end
  end

  always_comb begin
    if (capture_wait) begin
      read_data_next = capture_read_data;
    end else if (address_flit && read_targeted) begin
      if (capture_space) begin
        read_data_next = 16'd0;
      end else begin
        read_data_next = register_value;
      end
    end else begin
      read_data_next = read_data;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_data_next;
  end

  assign replace = west_ring_valid && !west_ring_start && (phase_next == 2'd3) && read_targeted;

  // port a writes at the edge after the data flit, port b performs the pending broadcast
  assign write_a_valid = data_flit && write_packet && write_allowed && targeted && !(packet_broadcast && pending_valid);
  assign write_a_index = write_index;
  assign write_a_data = ring_data[9:0];

  assign pending_load = data_flit && write_packet && packet_broadcast && !targeted && !pending_valid;
  assign pending_fire = pending_valid && (pending_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_count <= 5'd0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
      pending_count <= packet_count - 5'd1;
    end else if (pending_fire) begin
      pending_valid <= 1'b0;
    end else if (pending_valid) begin
      pending_count <= pending_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_index   <= write_index;
      pending_allowed <= write_allowed;
      pending_data    <= ring_data[9:0];
    end
  end

  assign write_b_valid = pending_fire && pending_allowed;
  assign write_b_index = pending_index;
  assign write_b_data = pending_data;

  // configuration registers, where a broadcast write wins over an addressed one
  assign hit_a_skew0 = write_a_valid && (write_a_index == SKEW0_ADDRESS);
  assign hit_b_skew0 = write_b_valid && (write_b_index == SKEW0_ADDRESS);
  assign hit_a_skew1 = write_a_valid && (write_a_index == SKEW1_ADDRESS);
  assign hit_b_skew1 = write_b_valid && (write_b_index == SKEW1_ADDRESS);
  assign hit_a_mode = write_a_valid && (write_a_index == MODE_ADDRESS);
  assign hit_b_mode = write_b_valid && (write_b_index == MODE_ADDRESS);
  assign hit_a_capture = write_a_valid && (write_a_index == CAPTURE_ADDRESS);
  assign hit_b_capture = write_b_valid && (write_b_index == CAPTURE_ADDRESS);
  assign hit_a_step = write_a_valid && (write_a_index == STEP_ADDRESS);
  assign hit_b_step = write_b_valid && (write_b_index == STEP_ADDRESS);

  assign skew0_write = hit_a_skew0 || hit_b_skew0;
  assign skew1_write = hit_a_skew1 || hit_b_skew1;
  assign mode_write = hit_a_mode || hit_b_mode;
  assign step_write = hit_a_step || hit_b_step;
  assign skew0_data = hit_b_skew0 ? write_b_data[5:0] : write_a_data[5:0];
  assign skew1_data = hit_b_skew1 ? write_b_data[5:0] : write_a_data[5:0];
  assign mode_data = hit_b_mode ? write_b_data[3:0] : write_a_data[3:0];
  assign step_data = hit_b_step ? write_b_data[1:0] : write_a_data[1:0];

  assign arm = hit_b_capture ? write_b_data[0] : (hit_a_capture && write_a_data[0]);

  assign config_enable = !reset_n || skew0_write || skew1_write || mode_write || step_write;

  sbr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // skews above 60 store 60, so the read never meets the write address
  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      skew0    <= 6'd0;
      skew1    <= 6'd0;
      west_end <= 1'b0;
      east_end <= 1'b0;
      run      <= 1'b0;
      enable   <= 1'b0;
      step     <= 2'd0;
    end else begin
      if (skew0_write) begin
        skew0 <= (skew0_data > 6'd60) ? 6'd60 : skew0_data;
      end
      if (skew1_write) begin
        skew1 <= (skew1_data > 6'd60) ? 6'd60 : skew1_data;
      end
      if (mode_write) begin
        west_end <= mode_data[0];
        east_end <= mode_data[1];
        run      <= mode_data[2];
        enable   <= mode_data[3];
      end
      if (step_write) begin
        step <= step_data;
      end
    end
  end

endmodule
