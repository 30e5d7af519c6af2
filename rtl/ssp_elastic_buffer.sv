// Lane elastic buffer

module ssp_elastic_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        lane_down,
  input  logic        write_enable,
  input  logic [35:0] write_dword,
  output logic        read_valid,
  output logic [35:0] read_dword
);

  logic [35:0] storage [8];
  logic [7:0]  entry_clock;
  logic [7:0]  entry_write;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_rx;
  logic        full;
  logic        lap_written;
  logic        write_accept;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_binary_core;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [1:0]  flush_tail;
  logic        flush;
  logic        hold;
  logic [1:0]  flush_age;
  logic        writer_reset_seen;
  logic        writer_zero_last;
  logic        empty;

  // stop writing one lap ahead of the reader
  ssp_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(read_gray),
    .q(read_gray_rx)
  );

  // A writer can be a lap ahead only after eight writes since its reset,
  // because the reader never stands behind the writer's restart. Until then
  // the synchronized reader may still hold where the reader stood before a
  // lane loss, since core moves it only in its flush, so it is not compared.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      lap_written <= 1'b0;
    end else if (write_binary[3]) begin
      lap_written <= 1'b1;
    end
  end

  assign full = (lap_written || write_binary[3]) && (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});
  assign write_accept = write_enable && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // clock each entry through its own gate
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [35:0] entry_dword;

    assign entry_write[entry] = write_accept && (write_binary[2:0] == 3'(entry));

    ssp_clock_gate u_gate (
      .clk(rx_clk),
      .enable(entry_write[entry]),
      .test_enable(test_mode),
      .gclk(entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      entry_dword <= write_dword;
    end

    assign storage[entry] = entry_dword;
  end

  // synchronize the write pointer to core
  ssp_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign write_binary_core[3] = write_gray_core[3];
  assign write_binary_core[2] = ^write_gray_core[3:2];
  assign write_binary_core[1] = ^write_gray_core[3:1];
  assign write_binary_core[0] = ^write_gray_core[3:0];

  // Hold the flush two cycles past lane_down, so the reader takes the write
  // pointer reset by lane loss even when the lane level arrives ahead of it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_tail <= '0;
    end else if (lane_down) begin
      flush_tail <= 2'd2;
    end else if (flush_tail != 2'd0) begin
      flush_tail <= flush_tail - 2'd1;
    end
  end

  assign flush = lane_down || (flush_tail != 2'd0);

  // Read again as lane_down falls once the writer's reset has been seen,
  // because a writer that restarts at the first rx edge after relock fills
  // the buffer during the tail.
  assign hold = lane_down || (flush && !writer_reset_seen);
  assign empty = read_gray == write_gray_core;
  assign read_binary_next = read_binary + 4'd1;

  // A lane loss resets the writer to zero, and dwords written after the
  // relock must survive the flush, because the initiator may send its
  // IDENTIFY in the first cycle after lock rises. So the reader stops
  // following the writer once it has seen the writer at zero for two cycles
  // early in the flush. A writer that only passes zero is still followed,
  // but one that rests at zero on a lane disabled with lock held is not.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writer_zero_last <= 1'b0;
    end else begin
      writer_zero_last <= write_gray_core == 4'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_age <= '0;
      writer_reset_seen <= 1'b0;
    end else if (!flush) begin
      flush_age <= '0;
      writer_reset_seen <= 1'b0;
    end else begin
      if (flush_age != 2'd3) begin
        flush_age <= flush_age + 2'd1;
      end
      if ((flush_age != 2'd3) && writer_zero_last && (write_gray_core == 4'd0)) begin
        writer_reset_seen <= 1'b1;
      end
    end
  end

  // read one dword a cycle, or follow the writer while flushing
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (hold) begin
      if (!writer_reset_seen) begin
        read_binary <= write_binary_core;
        read_gray <= write_gray_core;
      end
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_dword <= storage[read_binary[2:0]];
  end

endmodule
