# Moira-FDE, one lane's frequency-domain multiband CAP receive equalizer,
# hardened as one flat partition on ASAP7 at 1.41 GHz

kind = "block"
kit = "asap7"

# ceiling of twice the planned size of about 85,000 placed cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# main clock at 709 ps, register port clock at 200 MHz, asynchronous to it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# ADC rate-matching FIFO on the west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.284]

# demapper on the east edge, one port group per band
[[timing.port]]
name = ["b0_*", "b1_*", "b2_*"]
modes = ["func"]
output_ns = [0.0, 0.319]

# register port on the south edge, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports on the south edge, at either mode's clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 45]

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# all fifteen two-port register files at the kit's size
[[goal]]
figure = "macro_area_um2"
min = 3745

# 24 symbols per 16 enabled cycles over all three bands
[[goal]]
figure = "bench_sym_per_kcycle"
min = 1500

# first new sample of a block to its first symbol, worst band and block
[[goal]]
figure = "bench_max_sample_to_symbol_cycles"
max = 136

# outline frozen with the RTL: die of 251.424 x 127.980 um at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32178
