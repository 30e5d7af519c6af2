// AHB-Lite master model

module ssp_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import ssp_ref_model::*;

  // HREADY as the interconnect gives it: the register file's HREADYOUT in
  // the data phase of a transfer, high from the default slave otherwise
  bit data_phase = 0;

  assign hready = data_phase ? hreadyout : 1'b1;

  int wait_states = 0;
  int max_wait_states = 0;
  int transfers = 0;
  bit busy = 0;

  initial begin
    hsel = 0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  // drop to IDLE in reset
  // The interconnect's data phase select is reset too, so HREADY comes from
  // the default slave, high, as soon as hresetn falls.
  always @(negedge hresetn) begin
    hsel = 0;
    htrans = 2'b00;
    data_phase = 0;
  end

  // one transfer, started right after a rising edge of hclk
  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit first_error_cycle = 0;
    while (busy) @(posedge hclk);
    busy = 1;

    // address phase
    hsel <= 1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    do @(posedge hclk); while (!hready);

    // data phase
    data_phase <= 1;
    hsel <= 0;
    htrans <= 2'b00;
    hwdata <= write ? wdata : 32'h0;
    wait_states = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      if (hresp) first_error_cycle = 1;
      wait_states++;
    end
    data_phase <= 0;
    rdata = hrdata;
    error = hresp;
    if (error && !first_error_cycle)
      fail($sformatf("AHB ERROR response at 0x%03h without its first cycle", address));
    if (wait_states > max_wait_states) max_wait_states = wait_states;
    transfers++;
    busy = 0;
  endtask

  // One transfer, NONSEQ or IDLE, whose address phase is driven 1 ns after
  // the next rising edge of hclk, so that the edge after that samples it.
  task automatic transfer_after_edge(input bit nonseq, input logic [11:0] address, input bit write,
                                     input logic [2:0] size, input logic [31:0] wdata, output logic [31:0] rdata,
                                     output bit error, output int address_waits, output int waits);
    while (busy) @(posedge hclk);
    busy = 1;
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = nonseq ? 2'b10 : 2'b00;
    hwrite = write;
    hsize = size;

    // address phase
    address_waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      address_waits++;
    end

    // data phase
    #1;
    data_phase = 1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      waits++;
      if (waits == 32) break;
    end
    data_phase <= 0;
    rdata = hrdata;
    error = hresp;
    transfers++;
    busy = 0;
  endtask

  // One word transfer driven as transfer_after_edge, which hresetn can cut
  // short in either phase. The task stops at once when hresetn falls and
  // leaves the bus to the reset, and cut tells whether it did.
  task automatic transfer_until_reset(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output bit error, output int address_waits,
                                      output int waits, output bit cut);
    while (busy) @(posedge hclk);
    busy = 1;
    rdata = 32'h0;
    error = 0;
    address_waits = 0;
    waits = 0;
    cut = 0;
    @(posedge hclk);
    #1;
    if (!hresetn) cut = 1;

    // address phase
    if (!cut) begin
      hsel = 1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write;
      hsize = 3'd2;
      forever begin
        @(posedge hclk or negedge hresetn);
        if (!hresetn) begin
          cut = 1;
          break;
        end
        if (hready) break;
        address_waits++;
      end
    end

    // data phase
    if (!cut) begin
      #1;
      if (!hresetn) cut = 1;
    end
    if (!cut) begin
      data_phase = 1;
      hsel = 0;
      htrans = 2'b00;
      hwdata = write ? wdata : 32'h0;
      forever begin
        @(posedge hclk or negedge hresetn);
        if (!hresetn) begin
          cut = 1;
          break;
        end
        if (hready) break;
        waits++;
        if (waits == 32) break;
      end
    end
    if (!cut) begin
      data_phase <= 0;
      rdata = hrdata;
      error = hresp;
      transfers++;
    end
    busy = 0;
  endtask

  // two reads, pipelined for gap 0, else with gap - 1 idle cycles between them
  task automatic read_two(input logic [11:0] first, input logic [11:0] second, input int gap,
                          output logic [31:0] first_data, output logic [31:0] second_data,
                          output int first_waits, output int second_waits);
    while (busy) @(posedge hclk);
    busy = 1;
    @(posedge hclk);
    hsel <= 1;
    haddr <= first;
    htrans <= 2'b10;
    hwrite <= 0;
    hsize <= 3'd2;
    do @(posedge hclk); while (!hready);
    data_phase <= 1;

    // Second address phase in the first data phase. The address changes 1 ns
    // after the edge, as a real master's output would: changed in the edge's
    // own time step, Verilator let the slave's address register take the new
    // value at that edge.
    if (gap == 0) begin
      #1;
      haddr <= second;
    end
    else begin
      hsel <= 0;
      htrans <= 2'b00;
    end
    first_waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      first_waits++;
    end
    first_data = hrdata;
    if (hresp) fail($sformatf("AHB read of 0x%03h got ERROR", first));
    if (gap > 0) begin
      data_phase <= 0;
      repeat (gap - 1) @(posedge hclk);
      hsel <= 1;
      haddr <= second;
      htrans <= 2'b10;
      do @(posedge hclk); while (!hready);
      data_phase <= 1;
    end
    hsel <= 0;
    htrans <= 2'b00;
    second_waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) break;
      second_waits++;
    end
    data_phase <= 0;
    second_data = hrdata;
    if (hresp) fail($sformatf("AHB read of 0x%03h got ERROR", second));
    transfers += 2;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    @(posedge hclk);
    transfer(address, 1, 3'd2, data, rdata, error);
    if (error) fail($sformatf("AHB write to 0x%03h got ERROR", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    @(posedge hclk);
    transfer(address, 0, 3'd2, 32'h0, data, error);
    if (error) fail($sformatf("AHB read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h %s reads %08h, expected %08h (mask %08h)", address, what, data,
                     expected, mask));
  endtask

endmodule
