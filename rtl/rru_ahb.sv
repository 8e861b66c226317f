// AHB-Lite slave

module rru_ahb #(
  parameter int REPLAY_GROUPS = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID = {24'h525255, 4'(REPLAY_GROUPS), 4'h0};

  typedef enum logic [2:0] {
    START,
    IDLE,
    ERROR,
    DATA,
    HOLD,
    WAIT
  } state_t;

  state_t state;
  state_t state_next;

  logic        hreadyout_next;
  logic        hresp_next;
  logic        request_next;
  logic        address_phase;
  logic        word_size;
  logic        id_access;
  logic        take_address;
  logic        take_wdata;
  logic        load_id;
  logic        load_rdata;
  logic        hreadyout_reg;
  logic        address_clk;
  logic        wdata_clk;
  logic        rdata_clk;
  state_t      answer_state;
  logic        answer_hreadyout;
  logic        answer_hresp;
  logic        answer_address;
  logic        answer_id;

  // decode the address phase
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size     = ahb_hsize == 3'd2;
  assign id_access     = ahb_haddr[11:2] == 10'd0;

  // answer an address phase
  always_comb begin
    answer_state     = IDLE;
    answer_hreadyout = 1'b1;
    answer_hresp     = 1'b0;
    answer_address   = 1'b0;
    answer_id        = 1'b0;
    if (address_phase) begin
      if (!word_size || (!id_access && core_in_reset)) begin
        answer_state     = ERROR;
        answer_hreadyout = 1'b0;
        answer_hresp     = 1'b1;
      end else if (id_access) begin
        answer_id = 1'b1;
      end else begin
        answer_state     = DATA;
        answer_hreadyout = 1'b0;
        answer_address   = 1'b1;
      end
    end
  end

  // choose the next state and response
  always_comb begin
    state_next     = state;
    hreadyout_next = 1'b0;
    hresp_next     = 1'b0;
    request_next   = bridge_req;
    take_address   = 1'b0;
    take_wdata     = 1'b0;
    load_id        = 1'b0;
    load_rdata     = 1'b0;

    case (state)
      IDLE: begin
        state_next     = answer_state;
        hreadyout_next = answer_hreadyout;
        hresp_next     = answer_hresp;
        take_address   = answer_address;
        load_id        = answer_id;
      end

      // A transfer addressed while the slave was in reset still waits for its data phase, so the
      // first cycle out of reset ends it with ERROR. With ahb_hready high no such transfer waits.
      START: begin
        if (ahb_hready) begin
          state_next     = answer_state;
          hreadyout_next = answer_hreadyout;
          hresp_next     = answer_hresp;
          take_address   = answer_address;
          load_id        = answer_id;
        end else begin
          state_next = ERROR;
          hresp_next = 1'b1;
        end
      end

      // An address phase in the first error cycle belongs to a transfer after another slave's.
      ERROR: begin
        if (address_phase) begin
          state_next     = answer_state;
          hreadyout_next = answer_hreadyout;
          hresp_next     = answer_hresp;
          take_address   = answer_address;
          load_id        = answer_id;
        end else begin
          state_next     = IDLE;
          hreadyout_next = 1'b1;
          hresp_next     = 1'b1;
        end
      end

      // A new request waits for the acknowledge of the previous one to read
      // low. After a fabric reset this also covers an acknowledge that is
      // still high for a request the reset cut off.
      DATA,
      HOLD: begin
        take_wdata = (state == DATA) & bridge_write;
        if (core_in_reset) begin
          state_next = ERROR;
          hresp_next = 1'b1;
        end else if (!bridge_ack) begin
          state_next   = WAIT;
          request_next = 1'b1;
        end else begin
          state_next = HOLD;
        end
      end

      // drop the request on acknowledge or core reset
      WAIT: begin
        if (core_in_reset) begin
          state_next   = ERROR;
          hresp_next   = 1'b1;
          request_next = 1'b0;
        end else if (bridge_ack) begin
          state_next     = IDLE;
          hreadyout_next = 1'b1;
          request_next   = 1'b0;
          load_rdata     = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // register state and response
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= START;
      hreadyout_reg <= 1'b0;
      ahb_hresp     <= 1'b0;
      bridge_req    <= 1'b0;
    end else begin
      state         <= state_next;
      hreadyout_reg <= hreadyout_next;
      ahb_hresp     <= hresp_next;
      bridge_req    <= request_next;
    end
  end

  // hold the slave off in every cycle in reset
  assign ahb_hreadyout = hreadyout_reg & ~rst;

  // capture address and direction
  // The held bus has no reset. The core samples it behind the synchronized
  // request, which falls two core cycles after a fabric reset drops the
  // request, so clearing it at reset could change it under a core access.
  rru_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (take_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_write <= ahb_hwrite;
    bridge_addr  <= ahb_haddr[11:2];
  end

  // capture write data in the data phase
  rru_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (take_wdata),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bridge_wdata <= ahb_hwdata;
  end

  // load read data
  rru_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (load_id | load_rdata | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst)
      ahb_hrdata <= '0;
    else if (load_id)
      ahb_hrdata <= ID;
    else
      ahb_hrdata <= bridge_rdata;
  end

endmodule
