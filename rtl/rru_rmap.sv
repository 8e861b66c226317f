// Retirement map

module rru_rmap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [5:0]   rt_valid,
  input  logic [29:0]  rt_dst,
  input  logic [47:0]  rt_tag,
  input  logic [6:0]   rt_group,
  input  logic         rt_last,
  output logic [255:0] rmap_tags,
  output logic [5:0]   ret_dec_valid,
  output logic [47:0]  ret_dec_tag,
  output logic         ret_last,
  output logic [6:0]   ret_group
);

  localparam int REGS = 32;
  localparam int SLOTS = 6;

  logic [SLOTS-1:0] valid_q;
  logic [29:0]      dst_q;
  logic [47:0]      tag_q;
  logic [6:0]       group_q;
  logic             last_q;

  logic [7:0]       map_q [REGS];
  logic [7:0]       map_merge [REGS];
  logic [7:0]       map_d [REGS];
  logic             map_clk;
  logic             map_enable;

  // register the retire port
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= rt_valid;
      last_q  <= rt_last;
    end
  end

  always_ff @(posedge clk) begin
    dst_q   <= rt_dst;
    tag_q   <= rt_tag;
    group_q <= rt_group;
  end

  // find old tags
  for (genvar j = 0; j < SLOTS; j++) begin : slot
    logic [4:0] dst;
    logic [7:0] old_tag;

    assign dst = dst_q[5*j +: 5];

    // Scan from the oldest slot up, so the youngest earlier match is kept.
    always_comb begin
      old_tag = map_q[dst];
      for (int k = 0; k < j; k++) begin
        if (valid_q[k] && dst_q[5*k +: 5] == dst) begin
          old_tag = tag_q[8*k +: 8];
        end
      end
    end

    assign ret_dec_valid[j]      = valid_q[j];
    assign ret_dec_tag[8*j +: 8] = old_tag;
  end

  assign ret_last  = last_q;
  assign ret_group = group_q;

  // merge retire writes
  for (genvar r = 0; r < REGS; r++) begin : entry
    always_comb begin
      map_merge[r] = map_q[r];
      for (int k = 0; k < SLOTS; k++) begin
        if (valid_q[k] && dst_q[5*k +: 5] == 5'(r)) begin
          map_merge[r] = tag_q[8*k +: 8];
        end
      end
    end

    assign map_d[r] = rst ? 8'(r) : map_merge[r];

    // A restart copies the map with this cycle's retire applied, since a flush
    // of the group after it reads no batch that would apply that retire again.
    assign rmap_tags[8*r +: 8] = map_merge[r];
  end

  // gate the map clock
  assign map_enable = rst | (|valid_q);

  rru_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // update the map
  always_ff @(posedge map_clk) begin
    for (int r = 0; r < REGS; r++) begin
      map_q[r] <= map_d[r];
    end
  end

endmodule
