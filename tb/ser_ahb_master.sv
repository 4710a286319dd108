// AHB-Lite master for the cluster testbench

package ser_ahb_pkg;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef struct {
    int          tag;
    logic        sel;
    logic [11:0] addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    bit          held;
    realtime     start_time;
    realtime     end_time;
  } ahb_transfer_t;

endpackage

module ser_ahb_master
  import ser_ahb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        judge,
  output logic        sel,
  output logic [11:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [31:0] wdata,
  output logic        ready,
  input  logic        readyout,
  input  logic [31:0] rdata,
  input  logic        resp
);

  localparam int WAIT_LIMIT = 400;

  ahb_transfer_t requests[$];
  ahb_transfer_t completed[$];
  ahb_transfer_t address_phase;
  ahb_transfer_t data_phase;
  bit address_busy;
  bit data_busy;
  int next_tag;

  // Protocol faults seen on the bus, read by the testbench
  string fault_text[$];

  // Register block reset window, as the bus sees it
  bit reset_low_seen;
  int edges_after_release;
  bit slave_in_reset;

  // Previous cycle of the response
  bit error_first_seen;

  // The bus returns the slave's readyout while the slave is in the data phase, and the default
  // slave's 1 otherwise, as an AHB-Lite multiplexor does
  logic data_selected;
  assign ready = data_selected ? readyout : 1'b1;

  initial begin
    sel = 1'b0;
    addr = '0;
    trans = TRANS_IDLE;
    write = 1'b0;
    size = SIZE_WORD;
    wdata = '0;
    next_tag = 1;
    data_selected = 1'b0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    reset_low_seen = 1'b0;
    error_first_seen = 1'b0;
    slave_in_reset = 1'b0;
    edges_after_release = 3;
  end

  function automatic void fault(string text);
    fault_text.push_back({"AHB ", text});
  endfunction

  // Queue one transfer and return its tag
  function automatic int issue(logic select, logic [11:0] address, logic [1:0] kind,
                               logic writing, logic [2:0] width, logic [31:0] data);
    ahb_transfer_t request;
    request = '{default: '0};
    request.tag = next_tag++;
    request.sel = select;
    request.addr = address;
    request.trans = kind;
    request.write = writing;
    request.size = width;
    request.wdata = data;
    requests.push_back(request);
    return request.tag;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && !address_busy && !data_busy;
  endfunction

  always @(negedge hresetn) reset_low_seen = 1'b1;

  always @(posedge hclk) begin
    // Follow the reset synchronizer: in reset while low and for two edges after the release
    if (reset_low_seen || !hresetn) edges_after_release = 0;
    else if (edges_after_release < 3) edges_after_release++;
    slave_in_reset = edges_after_release <= 2;
    reset_low_seen = 1'b0;

    // Check the response shape while the slave is in the data phase
    if (judge && data_selected) begin
      if (readyout !== 1'b0 && readyout !== 1'b1) fault("readyout is unknown");
      if (resp !== 1'b0 && resp !== 1'b1) fault("resp is unknown");
      if (error_first_seen && !(readyout === 1'b1 && resp === 1'b1))
        fault("ERROR response lacks its second cycle (readyout 1, resp 1)");
      if (!error_first_seen && readyout === 1'b1 && resp === 1'b1)
        fault("ERROR response ends without its first cycle (readyout 0, resp 1)");
    end
    error_first_seen = judge && data_selected && readyout === 1'b0 && resp === 1'b1;

    // End or extend the data phase
    if (data_busy) begin
      if (ready === 1'b1) begin
        data_phase.rdata = rdata;
        data_phase.resp = resp;
        data_phase.end_time = $realtime;
        if (judge && slave_in_reset && data_phase.sel && data_phase.trans[1])
          fault($sformatf("transfer at 0x%03x completed while the register block is in reset",
                          data_phase.addr));
        completed.push_back(data_phase);
        data_busy = 1'b0;
      end else begin
        data_phase.waits++;
        if (slave_in_reset) data_phase.held = 1'b1;
        if (data_phase.waits == WAIT_LIMIT)
          fault($sformatf("transfer at 0x%03x got no response in %0d cycles", data_phase.addr,
                          WAIT_LIMIT));
      end
    end

    // Hand the address phase over and drive the next one
    if (ready === 1'b1) begin
      data_selected <= sel;
      if (address_busy) begin
        data_phase = address_phase;
        data_phase.start_time = $realtime;
        data_phase.held = slave_in_reset;
        data_busy = 1'b1;
        wdata <= address_phase.wdata;
      end
      address_busy = 1'b0;
      if (requests.size() > 0) begin
        address_phase = requests.pop_front();
        address_busy = 1'b1;
        sel <= address_phase.sel;
        addr <= address_phase.addr;
        trans <= address_phase.trans;
        write <= address_phase.write;
        size <= address_phase.size;
      end else begin
        sel <= 1'b0;
        trans <= TRANS_IDLE;
      end
    end
  end

endmodule
