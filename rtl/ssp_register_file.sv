// Register file

module ssp_register_file
  import ssp_pkg::*;
#(
  parameter int RESEQ_DEPTH = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hclk_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // configuration, core
  output logic [1:0]  cfg_lane_enable,
  output logic [2:0]  cfg_max_burst,
  output logic [4:0]  cfg_reseq_limit,
  output logic [19:0] cfg_ack_timeout,
  output logic [11:0] cfg_done_timeout,
  output logic [63:0] cfg_port_a_addr,
  output logic [63:0] cfg_port_b_addr,

  // events, core
  input  logic [1:0]  ev_crc_error,
  input  logic [1:0]  ev_nak_received,
  input  logic [1:0]  ev_ack_timeout,
  input  logic [1:0]  ev_command,
  input  logic [1:0]  ev_xfer_rdy,
  input  logic [1:0]  ev_data_frame,
  input  logic [1:0]  ev_task_set_full,
  input  logic [1:0]  ev_data_dropped,
  input  logic        ev_response_cut,
  input  logic        ev_record_resent,

  // status, core
  input  logic [1:0]  lane_identified,
  input  logic [1:0]  lane_connected,
  input  logic        lane_a_down,
  input  logic        lane_b_down,
  input  logic        backend_idle,
  input  logic [6:0]  tags_in_use,
  input  logic [3:0]  pages_free,
  input  logic [4:0]  reseq_in_use
);

  localparam logic [4:0] RESEQ_MIN = 5'd8;
  localparam logic [4:0] RESEQ_MAX = 5'(RESEQ_DEPTH);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_WRITE_WAIT,
    PHASE_FETCH,
    PHASE_FETCH_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t       phase;
  logic         bus_ready;
  logic [1:0]   start_count;
  logic         settling;
  logic         held_valid;
  logic [11:0]  held_addr;
  logic         held_write;
  logic [2:0]   held_size;
  logic         use_held;
  logic         take_phase;
  logic         take_valid;
  logic [11:0]  take_addr;
  logic         take_write;
  logic [2:0]   take_size;
  logic [11:2]  phase_addr;
  logic         phase_config;
  logic         address_valid;
  logic         address_config;
  logic         address_fetch;
  logic         write_commit;
  logic         config_write_pending;
  logic         config_clk;
  logic [31:0]  read_word;
  logic [31:0]  fetch_hold;

  // hclk copies of the configuration
  logic [1:0]   lane_enable;
  logic [2:0]   max_burst;
  logic [4:0]   reseq_limit;
  logic [19:0]  ack_timeout;
  logic [11:0]  done_timeout;
  logic [63:0]  port_a_addr;
  logic [63:0]  port_b_addr;
  logic [8:0]   irq_status;
  logic [8:0]   irq_enable;

  // handshakes with core
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_ack_seen;
  logic         cfg_busy;
  logic         cfg_dirty;
  logic         fetch_req;
  logic [4:0]   fetch_index;
  logic         fetch_ack;
  logic         fetch_ack_seen;
  logic [31:0]  fetch_data;
  logic [8:0]   irq_req;
  logic [8:0]   irq_req_seen;
  logic [8:0]   irq_ack;
  logic         core_active;
  logic         core_active_seen;

  ssp_core_registers #(
    .RESEQ_DEPTH(RESEQ_DEPTH)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .hclk_lane_enable(lane_enable),
    .hclk_max_burst(max_burst),
    .hclk_reseq_limit(reseq_limit),
    .hclk_ack_timeout(ack_timeout),
    .hclk_done_timeout(done_timeout),
    .hclk_port_a_addr(port_a_addr),
    .hclk_port_b_addr(port_b_addr),
    .fetch_req(fetch_req),
    .fetch_index(fetch_index),
    .fetch_ack(fetch_ack),
    .fetch_data(fetch_data),
    .irq_req(irq_req),
    .irq_ack(irq_ack),
    .core_active(core_active),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .cfg_port_a_addr(cfg_port_a_addr),
    .cfg_port_b_addr(cfg_port_b_addr),
    .ev_crc_error(ev_crc_error),
    .ev_nak_received(ev_nak_received),
    .ev_ack_timeout(ev_ack_timeout),
    .ev_command(ev_command),
    .ev_xfer_rdy(ev_xfer_rdy),
    .ev_data_frame(ev_data_frame),
    .ev_task_set_full(ev_task_set_full),
    .ev_data_dropped(ev_data_dropped),
    .ev_response_cut(ev_response_cut),
    .ev_record_resent(ev_record_resent),
    .lane_identified(lane_identified),
    .lane_connected(lane_connected),
    .lane_a_down(lane_a_down),
    .lane_b_down(lane_b_down),
    .backend_idle(backend_idle),
    .tags_in_use(tags_in_use),
    .pages_free(pages_free),
    .reseq_in_use(reseq_in_use)
  );

  ssp_sync #(
    .WIDTH(12)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d({irq_req, core_active, fetch_ack, cfg_ack}),
    .q({irq_req_seen, core_active_seen, fetch_ack_seen, cfg_ack_seen})
  );

  // see a transfer on the bus
  assign address_valid = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);

  // count the cycles after the reset
  // The machine waits two cycles after the release, until the handshake
  // synchronizers hold core levels again, so that a fetch taken at once
  // does not read zero from a core that is running.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      start_count <= '0;
    end else if (settling) begin
      start_count <= start_count + 2'd1;
    end
  end

  assign settling = start_count != 2'd3;

  // hold the address phase seen while settling
  // The held flops take the address phase of the first cycle after hresetn
  // rises at the first edge, while the synchronizer still holds the rest of
  // the slave in reset. They load at every HREADY edge until the machine
  // takes over. The address flops have no reset. The valid flag is cleared
  // by hresetn itself, so that HREADYOUT rises as soon as a reset asserts
  // while a held transfer waits.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_valid <= 1'b0;
    end else if (use_held) begin
      held_valid <= 1'b0;
    end else if (!start_count[1] && ahb_hready) begin
      held_valid <= address_valid;
    end
  end

  always_ff @(posedge hclk) begin
    if (!use_held && !start_count[1] && ahb_hready) begin
      held_addr <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size <= ahb_hsize;
    end
  end

  // take the held address phase when settled, else the bus
  assign use_held = start_count == 2'd2 && held_valid;
  assign take_phase = use_held || (ahb_hready && start_count[1]);
  assign take_valid = use_held || address_valid;
  assign take_addr = use_held ? held_addr : ahb_haddr;
  assign take_write = use_held ? held_write : ahb_hwrite;
  assign take_size = use_held ? held_size : ahb_hsize;

  // address phase decode
  assign address_config = take_addr >= R_CONTROL && take_addr <= R_PORT_B_ADDR_HI;
  assign address_fetch = take_addr == R_STATUS || (take_addr >= R_CNT_COMMANDS && take_addr <= R_CNT_RECORDS_RESENT);
  assign cfg_busy = cfg_req || cfg_ack_seen;
  assign config_write_pending = phase == PHASE_WRITE || phase == PHASE_WRITE_WAIT || (take_valid && take_write && address_config);

  // A write lands at the end of its data phase. A configuration write waits
  // while a copy to core is in flight, so core never samples a changing
  // value.
  assign write_commit = phase == PHASE_WRITE && ahb_hready;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      phase <= PHASE_IDLE;
      phase_addr <= '0;
      phase_config <= 1'b0;
      bus_ready <= 1'b1;
      ahb_hresp <= 1'b0;
      fetch_req <= 1'b0;
      fetch_index <= '0;
    end else if (take_phase) begin
      ahb_hresp <= 1'b0;
      bus_ready <= 1'b1;
      phase <= PHASE_IDLE;
      if (take_valid) begin
        phase_addr <= take_addr[11:2];
        phase_config <= address_config;
        if (take_size != 3'b010) begin
          phase <= PHASE_ERROR_FIRST;
          bus_ready <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (take_write) begin
          phase <= (address_config && cfg_busy) ? PHASE_WRITE_WAIT : PHASE_WRITE;
          bus_ready <= !(address_config && cfg_busy);
        end else if (address_fetch && core_active_seen) begin
          phase <= PHASE_FETCH;
          fetch_index <= take_addr[6:2];
          bus_ready <= 1'b0;
        end else begin
          phase <= PHASE_READ;
        end
      end
    end else begin
      case (phase)
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
          bus_ready <= 1'b1;
        end
        PHASE_WRITE_WAIT: begin
          if (!cfg_busy) begin
            phase <= PHASE_WRITE;
            bus_ready <= 1'b1;
          end
        end
        PHASE_FETCH: begin
          if (!core_active_seen) begin
            fetch_req <= 1'b0;
            phase <= PHASE_FETCH_DONE;
            bus_ready <= 1'b1;
          end else if (fetch_req && fetch_ack_seen) begin
            fetch_req <= 1'b0;
            phase <= PHASE_FETCH_DONE;
            bus_ready <= 1'b1;
          end else if (!fetch_ack_seen) begin
            fetch_req <= 1'b1;
          end
        end
        default: begin
          bus_ready <= 1'b1;
        end
      endcase
    end
  end

  // fetched word, zero when core went into reset meanwhile
  always_ff @(posedge hclk) begin
    if (phase == PHASE_FETCH && !ahb_hready) begin
      fetch_hold <= (core_active_seen && fetch_req && fetch_ack_seen) ? fetch_data : '0;
    end
  end

  // configuration registers
  // The gate also opens in reset. A simulator that starts with the reset
  // already low sees no reset edge, and these flops get no clock edge
  // either until the first write.
  ssp_clock_gate u_config_gate (
    .clk(hclk),
    .enable(write_commit || !hclk_rst_n),
    .test_enable(test_mode),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      lane_enable <= 2'b11;
      max_burst <= DEFAULT_MAX_BURST;
      reseq_limit <= RESEQ_MAX;
      ack_timeout <= DEFAULT_ACK_TIMEOUT;
      done_timeout <= DEFAULT_DONE_TIMEOUT;
      port_a_addr <= DEFAULT_PORT_A_ADDR;
      port_b_addr <= DEFAULT_PORT_B_ADDR;
      irq_enable <= '0;
    end else begin
      case ({phase_addr, 2'b00})
        R_CONTROL: begin
          lane_enable <= ahb_hwdata[1:0];
        end
        R_MAX_BURST: begin
          if (ahb_hwdata[2:0] == 3'd0) begin
            max_burst <= 3'd1;
          end else if (ahb_hwdata[2:0] > 3'(MAX_BURST_PAGES)) begin
            max_burst <= 3'(MAX_BURST_PAGES);
          end else begin
            max_burst <= ahb_hwdata[2:0];
          end
        end
        R_RESEQ_LIMIT: begin
          if (ahb_hwdata[4:0] < RESEQ_MIN) begin
            reseq_limit <= RESEQ_MIN;
          end else if (ahb_hwdata[4:0] > RESEQ_MAX) begin
            reseq_limit <= RESEQ_MAX;
          end else begin
            reseq_limit <= ahb_hwdata[4:0];
          end
        end
        R_ACK_TIMEOUT: begin
          ack_timeout <= ahb_hwdata[19:0];
        end
        R_DONE_TIMEOUT: begin
          done_timeout <= ahb_hwdata[11:0];
        end
        R_PORT_A_ADDR_LO: begin
          port_a_addr[31:0] <= ahb_hwdata;
        end
        R_PORT_A_ADDR_HI: begin
          port_a_addr[63:32] <= ahb_hwdata;
        end
        R_PORT_B_ADDR_LO: begin
          port_b_addr[31:0] <= ahb_hwdata;
        end
        R_PORT_B_ADDR_HI: begin
          port_b_addr[63:32] <= ahb_hwdata;
        end
        R_IRQ_ENABLE: begin
          irq_enable <= ahb_hwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // copy to core after every write and whenever core leaves reset
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      cfg_req <= 1'b0;
      cfg_dirty <= 1'b1;
    end else if (!core_active_seen) begin
      cfg_req <= 1'b0;
      cfg_dirty <= 1'b1;
    end else if (write_commit && phase_config) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_req && cfg_ack_seen) begin
      cfg_req <= 1'b0;
    end else if (!cfg_busy && cfg_dirty && !config_write_pending) begin
      cfg_req <= 1'b1;
      cfg_dirty <= 1'b0;
    end
  end

  // interrupt status, set by core events and cleared by writing ones
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      irq_ack <= '0;
      irq_status <= '0;
      ahb_irq <= 1'b0;
    end else begin
      irq_ack <= irq_req_seen;
      if (write_commit && {phase_addr, 2'b00} == R_IRQ_STATUS) begin
        irq_status <= (irq_status & ~ahb_hwdata[8:0]) | (irq_req_seen & ~irq_ack);
      end else begin
        irq_status <= irq_status | (irq_req_seen & ~irq_ack);
      end
      ahb_irq <= (irq_status & irq_enable) != '0;
    end
  end

  // read data
  always_comb begin
    read_word = '0;
    case ({phase_addr, 2'b00})
      R_ID: read_word = ID_VALUE;
      R_CONTROL: read_word = {30'd0, lane_enable};
      R_MAX_BURST: read_word = {29'd0, max_burst};
      R_RESEQ_LIMIT: read_word = {27'd0, reseq_limit};
      R_ACK_TIMEOUT: read_word = {12'd0, ack_timeout};
      R_DONE_TIMEOUT: read_word = {20'd0, done_timeout};
      R_PORT_A_ADDR_LO: read_word = port_a_addr[31:0];
      R_PORT_A_ADDR_HI: read_word = port_a_addr[63:32];
      R_PORT_B_ADDR_LO: read_word = port_b_addr[31:0];
      R_PORT_B_ADDR_HI: read_word = port_b_addr[63:32];
      R_IRQ_STATUS: read_word = {23'd0, irq_status};
      R_IRQ_ENABLE: read_word = {23'd0, irq_enable};
      default: read_word = '0;
    endcase
  end

  // Answer at once in reset, and hold a data phase taken while settling
  // until the machine has taken its address phase from the held copy.
  assign ahb_hreadyout = bus_ready && !(settling && held_valid);

  assign ahb_hrdata = phase == PHASE_FETCH_DONE ? fetch_hold : (phase == PHASE_READ ? read_word : '0);

endmodule
