// W64^n for n = 0..15 in Q12 as magnitudes, W64^n = cosine - j*sine
module req_bin_twiddle (
  input  wire [3:0]  index,
  output reg  [12:0] cosine,
  output reg  [12:0] sine
);

  always @(*) begin
    case (index)
      4'd0:    {cosine, sine} = {13'd4096, 13'd0};
      4'd1:    {cosine, sine} = {13'd4076, 13'd401};
      4'd2:    {cosine, sine} = {13'd4017, 13'd799};
      4'd3:    {cosine, sine} = {13'd3920, 13'd1189};
      4'd4:    {cosine, sine} = {13'd3784, 13'd1567};
      4'd5:    {cosine, sine} = {13'd3612, 13'd1931};
      4'd6:    {cosine, sine} = {13'd3406, 13'd2276};
      4'd7:    {cosine, sine} = {13'd3166, 13'd2598};
      4'd8:    {cosine, sine} = {13'd2896, 13'd2896};
      4'd9:    {cosine, sine} = {13'd2598, 13'd3166};
      4'd10:   {cosine, sine} = {13'd2276, 13'd3406};
      4'd11:   {cosine, sine} = {13'd1931, 13'd3612};
      4'd12:   {cosine, sine} = {13'd1567, 13'd3784};
      4'd13:   {cosine, sine} = {13'd1189, 13'd3920};
      4'd14:   {cosine, sine} = {13'd799, 13'd4017};
      default: {cosine, sine} = {13'd401, 13'd4076};
    endcase
  end

endmodule
