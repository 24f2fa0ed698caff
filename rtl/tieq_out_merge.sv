// Output registers at the south pins and the two shared return buses
module tieq_out_merge (
  input  logic        clk,
  input  logic        rst_n,

  // partition outputs, partition q in slice q
  input  logic [95:0] part_out_data,
  input  logic [3:0]  part_ret_valid,
  input  logic [7:0]  part_ret_kind,
  input  logic [3:0]  part_ret_phase,
  input  logic [95:0] part_ret_data,

  // pins
  output logic [95:0] out_data,
  output logic        out_valid,

  // return register, both sides merged
  output logic        ret_valid,
  output logic [1:0]  ret_kind,
  output logic [2:0]  ret_phase,
  output logic [23:0] ret_data
);

  // Edges from the release of our reset to the first valid vector
  localparam logic [3:0] FILL_LAST = 4'd8;

  logic [3:0]  fill_count;

  logic        west_valid;
  logic [1:0]  west_kind;
  logic [1:0]  west_phase;
  logic [23:0] west_data;
  logic        east_valid;
  logic [1:0]  east_kind;
  logic [1:0]  east_phase;
  logic [23:0] east_data;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= part_out_data;
    end
  end

  // Pipeline fill after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fill_count != FILL_LAST) begin
        fill_count <= fill_count + 4'd1;
      end
      if (fill_count == FILL_LAST) begin
        out_valid <= 1'b1;
      end
    end
  end

  // Return buses
  // At most one partition answers in a cycle, and an idle partition drives
  // its return fields low, so each side is a plain OR of its two partitions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= part_ret_valid[0] || part_ret_valid[1];
      east_valid <= part_ret_valid[2] || part_ret_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    west_kind <= part_ret_kind[1:0] | part_ret_kind[3:2];
    west_phase <= {part_ret_valid[1], part_ret_phase[0] | part_ret_phase[1]};
    west_data <= part_ret_data[23:0] | part_ret_data[47:24];
    east_kind <= part_ret_kind[5:4] | part_ret_kind[7:6];
    east_phase <= {part_ret_valid[3], part_ret_phase[2] | part_ret_phase[3]};
    east_data <= part_ret_data[71:48] | part_ret_data[95:72];
  end

  assign ret_valid = west_valid || east_valid;
  assign ret_kind = west_kind | east_kind;
  assign ret_phase = east_valid ? {1'b1, east_phase} : {1'b0, west_phase};
  assign ret_data = west_data | east_data;

endmodule
