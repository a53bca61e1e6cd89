module slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic [6:0]  in_code,
  input  logic [2:0]  in_modulation,
  input  logic [7:0]  in_owner,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [17:0] in_diff_i,
  input  logic [17:0] in_diff_q,
  input  logic        in_frame_end,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        track_valid,
  output logic [7:0]  track_owner,
  output logic [3:0]  track_level_i,
  output logic [3:0]  track_level_q,
  output logic [15:0] track_i,
  output logic [15:0] track_q,
  output logic [17:0] track_diff_i,
  output logic [17:0] track_diff_q,
  output logic        track_frame_end
);

  import scdma_pkg::*;

  // level index on one axis with 2**bits levels from value >>> 9, clamped to the outer levels
  function automatic logic [2:0] level_index(input logic [6:0] value, input logic [1:0] bits);
    logic signed [7:0] offset;
    logic signed [7:0] top;
    offset = 8'(signed'(value)) + (8'sd1 <<< (bits - 2'd1));
    top = (8'sd1 <<< bits) - 8'sd1;
    if (offset < 8'sd0) begin
      return 3'd0;
    end else if (offset > top) begin
      return top[2:0];
    end else begin
      return offset[2:0];
    end
  endfunction

  // odd level 2 * index + 1 - 2**bits, without its low bit: every level is odd, so bit 0 is a constant 1 and is
  // not stored (a register that is only ever loaded with 1 and has no reset would hold an undefined value until the
  // first decision, and synthesis ties it)
  function automatic logic [3:1] level_value(input logic [2:0] index, input logic [1:0] bits);
    logic [3:0] level;
    level = {index, 1'b1} - (4'd1 << bits);
    return level[3:1];
  endfunction

  // bits per axis
  logic [1:0] bits_i;
  logic [1:0] bits_q;

  always_comb begin
    case (in_modulation)
      MOD_QAM8: begin
        bits_i = 2'd2;
        bits_q = 2'd1;
      end
      MOD_QAM16: begin
        bits_i = 2'd2;
        bits_q = 2'd2;
      end
      MOD_QAM32: begin
        bits_i = 2'd3;
        bits_q = 2'd2;
      end
      MOD_QAM64: begin
        bits_i = 2'd3;
        bits_q = 2'd3;
      end
      default: begin
        bits_i = 2'd1;
        bits_q = 2'd1;
      end
    endcase
  end

  // decision
  logic [3:1] level_high_i;
  logic [3:1] level_high_q;
  logic [2:0] index_i;
  logic [2:0] index_q;
  logic [5:0] decision;

  assign index_i = level_index(in_i[15:9], bits_i);
  assign index_q = level_index(in_q[15:9], bits_q);

  always_comb begin
    case (in_modulation)
      MOD_QAM8: decision = {3'b000, index_i[1:0], index_q[0]};
      MOD_QAM16: decision = {2'b00, index_i[1:0], index_q[1:0]};
      MOD_QAM32: decision = {1'b0, index_i[2:0], index_q[1:0]};
      MOD_QAM64: decision = {index_i[2:0], index_q[2:0]};
      default: decision = {4'b0000, index_i[0], index_q[0]};
    endcase
  end

  assign track_level_i = {level_high_i, 1'b1};
  assign track_level_q = {level_high_q, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      track_valid <= 1'b0;
      track_frame_end <= 1'b0;
    end else begin
      word_valid <= in_valid;
      track_valid <= in_valid;
      track_frame_end <= in_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word <= {in_channel, in_code, decision};
      track_owner <= in_owner;
      level_high_i <= level_value(index_i, bits_i);
      level_high_q <= level_value(index_q, bits_q);
      track_i <= in_i;
      track_q <= in_q;
      track_diff_i <= in_diff_i;
      track_diff_q <= in_diff_q;
    end
  end

endmodule
