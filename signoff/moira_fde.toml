include = "signoff/moira_fde.limits.toml"
design = "design.json"

[files]
synth = "build/moira_fde/synth/moira_fde.v"
def = "build/moira_fde/final/moira_fde.def"
gds = "build/moira_fde/final/moira_fde.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/moira_fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moira_fde_shift.sdc"]

# register files of the kit, with the project's behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.forward_q", "u_regport.done_q"]
reason = "request and done levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write_q", "u_regport.held_address_q", "u_regport.held_data_q", "u_regport.read_result_q"]
reason = "access held in reg_clk flops while the request is high, and read result held while done is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each into its own two-flop synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# bumps above the block
# Each rail has a bump every 50 um in both directions, VSS offset from VDD by 25 um, the pattern centred on the
# 262.224 x 133.650 um die. Every bump feeds the M9 straps of its net under its 16 um pad at three points. The
# list follows the outline and the M9 straps of the placed design, and is written again when either moves.
[power]
sources.VDD = [
  ["M9", 24.160, 4.325],
  ["M9", 24.160, 9.658],
  ["M9", 18.160, 4.325],
  ["M9", 18.160, 9.658],
  ["M9", 12.160, 4.325],
  ["M9", 12.160, 9.658],
  ["M9", 24.160, 48.992],
  ["M9", 24.160, 54.325],
  ["M9", 24.160, 59.658],
  ["M9", 18.160, 48.992],
  ["M9", 18.160, 54.325],
  ["M9", 18.160, 59.658],
  ["M9", 12.160, 48.992],
  ["M9", 12.160, 54.325],
  ["M9", 12.160, 59.658],
  ["M9", 24.160, 98.992],
  ["M9", 24.160, 104.325],
  ["M9", 24.160, 109.658],
  ["M9", 18.160, 98.992],
  ["M9", 18.160, 104.325],
  ["M9", 18.160, 109.658],
  ["M9", 12.160, 98.992],
  ["M9", 12.160, 104.325],
  ["M9", 12.160, 109.658],
  ["M9", 72.160, 4.325],
  ["M9", 72.160, 9.658],
  ["M9", 66.160, 4.325],
  ["M9", 66.160, 9.658],
  ["M9", 72.160, 48.992],
  ["M9", 72.160, 54.325],
  ["M9", 72.160, 59.658],
  ["M9", 66.160, 48.992],
  ["M9", 66.160, 54.325],
  ["M9", 66.160, 59.658],
  ["M9", 72.160, 98.992],
  ["M9", 72.160, 104.325],
  ["M9", 72.160, 109.658],
  ["M9", 66.160, 98.992],
  ["M9", 66.160, 104.325],
  ["M9", 66.160, 109.658],
  ["M9", 126.160, 4.325],
  ["M9", 126.160, 9.658],
  ["M9", 120.160, 4.325],
  ["M9", 120.160, 9.658],
  ["M9", 114.160, 4.325],
  ["M9", 114.160, 9.658],
  ["M9", 126.160, 48.992],
  ["M9", 126.160, 54.325],
  ["M9", 126.160, 59.658],
  ["M9", 120.160, 48.992],
  ["M9", 120.160, 54.325],
  ["M9", 120.160, 59.658],
  ["M9", 114.160, 48.992],
  ["M9", 114.160, 54.325],
  ["M9", 114.160, 59.658],
  ["M9", 126.160, 98.992],
  ["M9", 126.160, 104.325],
  ["M9", 126.160, 109.658],
  ["M9", 120.160, 98.992],
  ["M9", 120.160, 104.325],
  ["M9", 120.160, 109.658],
  ["M9", 114.160, 98.992],
  ["M9", 114.160, 104.325],
  ["M9", 114.160, 109.658],
  ["M9", 174.160, 4.325],
  ["M9", 174.160, 9.658],
  ["M9", 168.160, 4.325],
  ["M9", 168.160, 9.658],
  ["M9", 162.160, 4.325],
  ["M9", 162.160, 9.658],
  ["M9", 174.160, 48.992],
  ["M9", 174.160, 54.325],
  ["M9", 174.160, 59.658],
  ["M9", 168.160, 48.992],
  ["M9", 168.160, 54.325],
  ["M9", 168.160, 59.658],
  ["M9", 162.160, 48.992],
  ["M9", 162.160, 54.325],
  ["M9", 162.160, 59.658],
  ["M9", 174.160, 98.992],
  ["M9", 174.160, 104.325],
  ["M9", 174.160, 109.658],
  ["M9", 168.160, 98.992],
  ["M9", 168.160, 104.325],
  ["M9", 168.160, 109.658],
  ["M9", 162.160, 98.992],
  ["M9", 162.160, 104.325],
  ["M9", 162.160, 109.658],
  ["M9", 222.160, 4.325],
  ["M9", 222.160, 9.658],
  ["M9", 216.160, 4.325],
  ["M9", 216.160, 9.658],
  ["M9", 222.160, 48.992],
  ["M9", 222.160, 54.325],
  ["M9", 222.160, 59.658],
  ["M9", 216.160, 48.992],
  ["M9", 216.160, 54.325],
  ["M9", 216.160, 59.658],
  ["M9", 222.160, 98.992],
  ["M9", 222.160, 104.325],
  ["M9", 222.160, 109.658],
  ["M9", 216.160, 98.992],
  ["M9", 216.160, 104.325],
  ["M9", 216.160, 109.658],
]
sources.VSS = [
  ["M9", 51.160, 23.992],
  ["M9", 51.160, 29.325],
  ["M9", 51.160, 34.658],
  ["M9", 45.160, 23.992],
  ["M9", 45.160, 29.325],
  ["M9", 45.160, 34.658],
  ["M9", 39.160, 23.992],
  ["M9", 39.160, 29.325],
  ["M9", 39.160, 34.658],
  ["M9", 51.160, 73.992],
  ["M9", 51.160, 79.325],
  ["M9", 51.160, 84.658],
  ["M9", 45.160, 73.992],
  ["M9", 45.160, 79.325],
  ["M9", 45.160, 84.658],
  ["M9", 39.160, 73.992],
  ["M9", 39.160, 79.325],
  ["M9", 39.160, 84.658],
  ["M9", 51.160, 123.992],
  ["M9", 51.160, 129.325],
  ["M9", 45.160, 123.992],
  ["M9", 45.160, 129.325],
  ["M9", 39.160, 123.992],
  ["M9", 39.160, 129.325],
  ["M9", 99.160, 23.992],
  ["M9", 99.160, 29.325],
  ["M9", 99.160, 34.658],
  ["M9", 93.160, 23.992],
  ["M9", 93.160, 29.325],
  ["M9", 93.160, 34.658],
  ["M9", 87.160, 23.992],
  ["M9", 87.160, 29.325],
  ["M9", 87.160, 34.658],
  ["M9", 99.160, 73.992],
  ["M9", 99.160, 79.325],
  ["M9", 99.160, 84.658],
  ["M9", 93.160, 73.992],
  ["M9", 93.160, 79.325],
  ["M9", 93.160, 84.658],
  ["M9", 87.160, 73.992],
  ["M9", 87.160, 79.325],
  ["M9", 87.160, 84.658],
  ["M9", 99.160, 123.992],
  ["M9", 99.160, 129.325],
  ["M9", 93.160, 123.992],
  ["M9", 93.160, 129.325],
  ["M9", 87.160, 123.992],
  ["M9", 87.160, 129.325],
  ["M9", 147.160, 23.992],
  ["M9", 147.160, 29.325],
  ["M9", 147.160, 34.658],
  ["M9", 141.160, 23.992],
  ["M9", 141.160, 29.325],
  ["M9", 141.160, 34.658],
  ["M9", 147.160, 73.992],
  ["M9", 147.160, 79.325],
  ["M9", 147.160, 84.658],
  ["M9", 141.160, 73.992],
  ["M9", 141.160, 79.325],
  ["M9", 141.160, 84.658],
  ["M9", 147.160, 123.992],
  ["M9", 147.160, 129.325],
  ["M9", 141.160, 123.992],
  ["M9", 141.160, 129.325],
  ["M9", 201.160, 23.992],
  ["M9", 201.160, 29.325],
  ["M9", 201.160, 34.658],
  ["M9", 195.160, 23.992],
  ["M9", 195.160, 29.325],
  ["M9", 195.160, 34.658],
  ["M9", 189.160, 23.992],
  ["M9", 189.160, 29.325],
  ["M9", 189.160, 34.658],
  ["M9", 201.160, 73.992],
  ["M9", 201.160, 79.325],
  ["M9", 201.160, 84.658],
  ["M9", 195.160, 73.992],
  ["M9", 195.160, 79.325],
  ["M9", 195.160, 84.658],
  ["M9", 189.160, 73.992],
  ["M9", 189.160, 79.325],
  ["M9", 189.160, 84.658],
  ["M9", 201.160, 123.992],
  ["M9", 201.160, 129.325],
  ["M9", 195.160, 123.992],
  ["M9", 195.160, 129.325],
  ["M9", 189.160, 123.992],
  ["M9", 189.160, 129.325],
  ["M9", 249.160, 23.992],
  ["M9", 249.160, 29.325],
  ["M9", 249.160, 34.658],
  ["M9", 243.160, 23.992],
  ["M9", 243.160, 29.325],
  ["M9", 243.160, 34.658],
  ["M9", 237.160, 23.992],
  ["M9", 237.160, 29.325],
  ["M9", 237.160, 34.658],
  ["M9", 249.160, 73.992],
  ["M9", 249.160, 79.325],
  ["M9", 249.160, 84.658],
  ["M9", 243.160, 73.992],
  ["M9", 243.160, 79.325],
  ["M9", 243.160, 84.658],
  ["M9", 237.160, 73.992],
  ["M9", 237.160, 79.325],
  ["M9", 237.160, 84.658],
  ["M9", 249.160, 123.992],
  ["M9", 249.160, 129.325],
  ["M9", 243.160, 123.992],
  ["M9", 243.160, 129.325],
  ["M9", 237.160, 123.992],
  ["M9", 237.160, 129.325],
]

# table entries and states that no input reaches
[[coverage.exclude]]
module = "mf_fft_twiddle"
text = [
  "6'd17: entry = {1'b0, 12'h80A, 12'hF37};",
  "6'd19: entry = {1'b0, 12'h858, 12'hDAD};",
  "6'd23: entry = {1'b0, 12'h9D1, 12'hAED};",
  "6'd25: entry = {1'b0, 12'hAED, 12'h9D1};",
  "6'd29: entry = {1'b0, 12'hDAD, 12'h858};",
  "6'd31: entry = {1'b0, 12'hF37, 12'h80A};",
  "6'd32: entry = {1'b0, 12'h000, 12'h800};",
  "6'd34: entry = {1'b0, 12'h190, 12'h827};",
  "6'd35: entry = {1'b0, 12'h253, 12'h858};",
  "6'd37: entry = {1'b0, 12'h3C5, 12'h8F2};",
  "6'd38: entry = {1'b0, 12'h472, 12'h959};",
  "6'd40: entry = {1'b0, 12'h5A8, 12'hA58};",
  "6'd41: entry = {1'b0, 12'h62F, 12'hAED};",
  "6'd43: entry = {1'b0, 12'h70E, 12'hC3B};",
  "6'd44: entry = {1'b0, 12'h764, 12'hCF0};",
  "6'd46: entry = {1'b0, 12'h7D9, 12'hE70};",
  "6'd47: entry = {1'b0, 12'h7F6, 12'hF37};",
  "6'd48: entry = {1'b0, 12'h7FF, 12'h000};",
  "6'd49: entry = {1'b0, 12'h7F6, 12'h0C9};",
  "6'd50: entry = {1'b0, 12'h7D9, 12'h190};",
  "6'd51: entry = {1'b0, 12'h7A8, 12'h253};",
  "6'd52: entry = {1'b0, 12'h764, 12'h310};",
  "6'd53: entry = {1'b0, 12'h70E, 12'h3C5};",
  "6'd54: entry = {1'b0, 12'h6A7, 12'h472};",
  "6'd55: entry = {1'b0, 12'h62F, 12'h513};",
  "6'd56: entry = {1'b0, 12'h5A8, 12'h5A8};",
  "6'd57: entry = {1'b0, 12'h513, 12'h62F};",
  "6'd58: entry = {1'b0, 12'h472, 12'h6A7};",
  "6'd59: entry = {1'b0, 12'h3C5, 12'h70E};",
  "6'd60: entry = {1'b0, 12'h310, 12'h764};",
  "6'd61: entry = {1'b0, 12'h253, 12'h7A8};",
  "6'd62: entry = {1'b0, 12'h190, 12'h7D9};",
  "6'd63: entry = {1'b0, 12'h0C9, 12'h7F6};",
]
reason = "The 64-point group twiddle is looked up at exponent n times 0, 1, 2 or 3 with n from 0 to 15, which never gives these exponents."

[[coverage.exclude]]
module = "mf_fft_twiddle"
text = [
  "6'd11: entry = {1'b0, 12'h959, 12'hB8E};",
  "6'd13: entry = {1'b0, 12'hB8E, 12'h959};",
  "6'd16: entry = {1'b0, 12'h000, 12'h800};",
  "6'd17: entry = {1'b0, 12'h190, 12'h827};",
  "6'd19: entry = {1'b0, 12'h472, 12'h959};",
  "6'd20: entry = {1'b0, 12'h5A8, 12'hA58};",
  "6'd22: entry = {1'b0, 12'h764, 12'hCF0};",
  "6'd23: entry = {1'b0, 12'h7D9, 12'hE70};",
  "6'd24: entry = {1'b0, 12'h7FF, 12'h000};",
  "6'd25: entry = {1'b0, 12'h7D9, 12'h190};",
  "6'd26: entry = {1'b0, 12'h764, 12'h310};",
  "6'd27: entry = {1'b0, 12'h6A7, 12'h472};",
  "6'd28: entry = {1'b0, 12'h5A8, 12'h5A8};",
  "6'd29: entry = {1'b0, 12'h472, 12'h6A7};",
  "6'd30: entry = {1'b0, 12'h310, 12'h764};",
  "6'd31: entry = {1'b0, 12'h190, 12'h7D9};",
]
reason = "Only the error transform uses the 32-entry table, at exponent n times 0, 1, 2 or 3 with n from 0 to 7, which never gives these exponents."

[[coverage.exclude]]
module = "mf_fft_twiddle"
text = [
  "6'd8: entry = {1'b0, 12'h000, 12'h800};",
  "6'd10: entry = {1'b0, 12'h5A8, 12'hA58};",
  "6'd11: entry = {1'b0, 12'h764, 12'hCF0};",
  "6'd12: entry = {1'b0, 12'h7FF, 12'h000};",
  "6'd13: entry = {1'b0, 12'h764, 12'h310};",
  "6'd14: entry = {1'b0, 12'h5A8, 12'h5A8};",
  "6'd15: entry = {1'b0, 12'h310, 12'h764};",
]
reason = "The 64-point transform looks up the 16-entry table at 1 or 3 times 0, 1, 2 or 3, and the band's inverse transform at 0 to 7, which never gives these exponents."

[[coverage.exclude]]
module = "mf_fft_twiddle"
text = ["default: entry = 25'd0;"]
reason = "Every stage looks up an exponent inside its own table (at most 45 of 64, 21 of 32 and 9 of 16 entries), so the default arm is never taken."

[[coverage.exclude]]
module = "mf_band_host"
text = ["default: begin"]
reason = "Reset sets IDLE and every transition names one of the seven states, so the eighth state code, the only way into this arm, never occurs after reset."
