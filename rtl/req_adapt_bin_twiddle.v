// W64^m = exp(-j 2 pi m / 64) in Q14, from the cosine of the first quarter
module req_adapt_bin_twiddle (
  input  wire [5:0]         index,
  output reg  signed [15:0] cosine,
  output reg  signed [15:0] sine
);

  function [15:0] quarter;
    input [4:0] angle;
    begin
      case (angle)
        5'd0:    quarter = 16'd16384;
        5'd1:    quarter = 16'd16305;
        5'd2:    quarter = 16'd16069;
        5'd3:    quarter = 16'd15679;
        5'd4:    quarter = 16'd15137;
        5'd5:    quarter = 16'd14449;
        5'd6:    quarter = 16'd13623;
        5'd7:    quarter = 16'd12665;
        5'd8:    quarter = 16'd11585;
        5'd9:    quarter = 16'd10394;
        5'd10:   quarter = 16'd9102;
        5'd11:   quarter = 16'd7723;
        5'd12:   quarter = 16'd6270;
        5'd13:   quarter = 16'd4756;
        5'd14:   quarter = 16'd3196;
        5'd15:   quarter = 16'd1606;
        default: quarter = 16'd0;
      endcase
    end
  endfunction

  wire [15:0] near = quarter({1'b0, index[3:0]});
  wire [15:0] far = quarter(5'd16 - {1'b0, index[3:0]});

  // W^(m+16) = -j W^m
  always @(*) begin
    case (index[5:4])
      2'd0: begin
        cosine = near;
        sine = 16'd0 - far;
      end
      2'd1: begin
        cosine = 16'd0 - far;
        sine = 16'd0 - near;
      end
      2'd2: begin
        cosine = 16'd0 - near;
        sine = far;
      end
      default: begin
        cosine = far;
        sine = near;
      end
    endcase
  end

endmodule
