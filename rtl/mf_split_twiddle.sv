module mf_split_twiddle #(
  parameter int LANE = 0
) (
  input  logic [3:0]         index,
  output logic signed [12:0] twiddle_real,
  output logic signed [12:0] twiddle_imag
);

  // W128^k for the lane's bin k, from cos and sin of 2 pi t / 128
  logic signed [12:0] cosine;
  logic signed [12:0] sine;

  always_comb begin
    case (index)
      4'd0: cosine = 13'sd2048;
      4'd1: cosine = 13'sd2046;
      4'd2: cosine = 13'sd2038;
      4'd3: cosine = 13'sd2026;
      4'd4: cosine = 13'sd2009;
      4'd5: cosine = 13'sd1987;
      4'd6: cosine = 13'sd1960;
      4'd7: cosine = 13'sd1928;
      4'd8: cosine = 13'sd1892;
      4'd9: cosine = 13'sd1851;
      4'd10: cosine = 13'sd1806;
      4'd11: cosine = 13'sd1757;
      4'd12: cosine = 13'sd1703;
      4'd13: cosine = 13'sd1645;
      4'd14: cosine = 13'sd1583;
      default: cosine = 13'sd1517;
    endcase
  end

  always_comb begin
    case (index)
      4'd0: sine = 13'sd0;
      4'd1: sine = 13'sd100;
      4'd2: sine = 13'sd201;
      4'd3: sine = 13'sd301;
      4'd4: sine = 13'sd400;
      4'd5: sine = 13'sd498;
      4'd6: sine = 13'sd595;
      4'd7: sine = 13'sd690;
      4'd8: sine = 13'sd784;
      4'd9: sine = 13'sd876;
      4'd10: sine = 13'sd965;
      4'd11: sine = 13'sd1053;
      4'd12: sine = 13'sd1138;
      4'd13: sine = 13'sd1220;
      4'd14: sine = 13'sd1299;
      default: sine = 13'sd1375;
    endcase
  end

  // Bin 0 takes 2048, one above the table's limit, so that the general product is exact there.
  // Bins 48 and 16 stand at t = 0 of lanes 2 and 3.
  if (LANE == 0) begin : g_bin_t
    assign twiddle_real = cosine;
    assign twiddle_imag = -sine;
  end else if (LANE == 1) begin : g_bin_32_minus_t
    assign twiddle_real = sine;
    assign twiddle_imag = -cosine;
  end else if (LANE == 2) begin : g_bin_32_plus_t
    assign twiddle_real = (index == 4'd0) ? -13'sd1448 : -sine;
    assign twiddle_imag = (index == 4'd0) ? -13'sd1448 : -cosine;
  end else begin : g_bin_64_minus_t
    assign twiddle_real = (index == 4'd0) ? 13'sd1448 : -cosine;
    assign twiddle_imag = (index == 4'd0) ? -13'sd1448 : -sine;
  end

endmodule
