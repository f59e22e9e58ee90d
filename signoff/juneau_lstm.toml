# ============================================================================
# juneau_lstm.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/juneau_lstm.limits.toml"
design  = "designs/juneau_lstm.json"

# clk_reg is divided by two from clk_core outside the engine, with aligned
# rising edges.
related_clocks = [["clk_core", "clk_reg"]]

# The partition's views and GDS: the copy that the top flow takes from the
# partition build and routes against (make views-top).
[vars]
partition_views = "build/juneau_lstm/partition_views"

[files]
synth = "build/juneau_lstm/1_synth.v"
def   = "build/juneau_lstm/final.def"
gds   = "build/juneau_lstm/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/juneau_lstm.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/juneau_lstm.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in operation
# ----------------------------------------------------------------------------
# In func mode the chain ends carry no data: the tester drives and reads
# them in shift mode alone, so only a token outside delay is given.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.02]
output_ns = [0.0, 0.02]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "lstm_partition"
lef  = "$partition_views/lstm_partition.lef"
gds  = "$partition_views/lstm_partition.gds"
lib  = { slow = "$partition_views/lstm_partition_SS.lib", typical = "$partition_views/lstm_partition_TT.lib", fast = "$partition_views/lstm_partition_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "bist_control"
text   = ["end else if (request_dropped && partition_done == 8'd0) begin"]
reason = "a defensive wait: the 16-cycle release delay outlasts both the register block's withdrawal of the request and the spine's depth, so the condition already holds when the count ends"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers stand at 4-byte aligned addresses and the low two address bits are ignored (interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[6]", "csr_wdata[7]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
          "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
          "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
          "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no writable field holds bit 6, 7 or 14 to 31 of any register (interface, section 5.2), so these data bits and the strobes of bytes 2 and 3 select nothing"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously and released through two-flop synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, each top segment after its partition chains and ending at its scan output"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Peak power is the dense-activation timestep: every element issues and every
# accumulator bank reads and writes each cycle.
[power]
workload = "test=peak"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# Feed points: the M9 strap crossings under each 16 um bump of the 50 um
# checkerboard, as the grid step writes them (power_sources.toml in the
# top's build folder) for the die of 1021.14 x 316.98 um.
sources.VDD = [
    ["M9", 17.187, 17.188],
    ["M9", 17.187, 23.438],
    ["M9", 17.187, 29.688],
    ["M9", 23.437, 17.188],
    ["M9", 23.437, 23.438],
    ["M9", 23.437, 29.688],
    ["M9", 29.687, 17.188],
    ["M9", 29.687, 23.438],
    ["M9", 29.687, 29.688],
    ["M9", 17.187, 117.188],
    ["M9", 17.187, 123.438],
    ["M9", 17.187, 129.688],
    ["M9", 23.437, 117.188],
    ["M9", 23.437, 123.438],
    ["M9", 23.437, 129.688],
    ["M9", 29.687, 117.188],
    ["M9", 29.687, 123.438],
    ["M9", 29.687, 129.688],
    ["M9", 17.187, 217.188],
    ["M9", 17.187, 223.438],
    ["M9", 17.187, 229.688],
    ["M9", 23.437, 217.188],
    ["M9", 23.437, 223.438],
    ["M9", 23.437, 229.688],
    ["M9", 29.687, 217.188],
    ["M9", 29.687, 223.438],
    ["M9", 29.687, 229.688],
    ["M9", 67.187, 67.188],
    ["M9", 67.187, 73.438],
    ["M9", 67.187, 79.688],
    ["M9", 73.437, 67.188],
    ["M9", 73.437, 73.438],
    ["M9", 73.437, 79.688],
    ["M9", 79.687, 67.188],
    ["M9", 79.687, 73.438],
    ["M9", 79.687, 79.688],
    ["M9", 67.187, 167.188],
    ["M9", 67.187, 173.438],
    ["M9", 67.187, 179.688],
    ["M9", 73.437, 167.188],
    ["M9", 73.437, 173.438],
    ["M9", 73.437, 179.688],
    ["M9", 79.687, 167.188],
    ["M9", 79.687, 173.438],
    ["M9", 79.687, 179.688],
    ["M9", 67.187, 267.188],
    ["M9", 67.187, 273.438],
    ["M9", 67.187, 279.688],
    ["M9", 73.437, 267.188],
    ["M9", 73.437, 273.438],
    ["M9", 73.437, 279.688],
    ["M9", 79.687, 267.188],
    ["M9", 79.687, 273.438],
    ["M9", 79.687, 279.688],
    ["M9", 117.187, 17.188],
    ["M9", 117.187, 23.438],
    ["M9", 117.187, 29.688],
    ["M9", 123.437, 17.188],
    ["M9", 123.437, 23.438],
    ["M9", 123.437, 29.688],
    ["M9", 129.687, 17.188],
    ["M9", 129.687, 23.438],
    ["M9", 129.687, 29.688],
    ["M9", 117.187, 117.188],
    ["M9", 117.187, 123.438],
    ["M9", 117.187, 129.688],
    ["M9", 123.437, 117.188],
    ["M9", 123.437, 123.438],
    ["M9", 123.437, 129.688],
    ["M9", 129.687, 117.188],
    ["M9", 129.687, 123.438],
    ["M9", 129.687, 129.688],
    ["M9", 117.187, 217.188],
    ["M9", 117.187, 223.438],
    ["M9", 117.187, 229.688],
    ["M9", 123.437, 217.188],
    ["M9", 123.437, 223.438],
    ["M9", 123.437, 229.688],
    ["M9", 129.687, 217.188],
    ["M9", 129.687, 223.438],
    ["M9", 129.687, 229.688],
    ["M9", 167.187, 67.188],
    ["M9", 167.187, 73.438],
    ["M9", 167.187, 79.688],
    ["M9", 173.437, 67.188],
    ["M9", 173.437, 73.438],
    ["M9", 173.437, 79.688],
    ["M9", 179.687, 67.188],
    ["M9", 179.687, 73.438],
    ["M9", 179.687, 79.688],
    ["M9", 167.187, 167.188],
    ["M9", 167.187, 173.438],
    ["M9", 167.187, 179.688],
    ["M9", 173.437, 167.188],
    ["M9", 173.437, 173.438],
    ["M9", 173.437, 179.688],
    ["M9", 179.687, 167.188],
    ["M9", 179.687, 173.438],
    ["M9", 179.687, 179.688],
    ["M9", 167.187, 267.188],
    ["M9", 167.187, 273.438],
    ["M9", 167.187, 279.688],
    ["M9", 173.437, 267.188],
    ["M9", 173.437, 273.438],
    ["M9", 173.437, 279.688],
    ["M9", 179.687, 267.188],
    ["M9", 179.687, 273.438],
    ["M9", 179.687, 279.688],
    ["M9", 217.187, 17.188],
    ["M9", 217.187, 23.438],
    ["M9", 217.187, 29.688],
    ["M9", 223.437, 17.188],
    ["M9", 223.437, 23.438],
    ["M9", 223.437, 29.688],
    ["M9", 229.687, 17.188],
    ["M9", 229.687, 23.438],
    ["M9", 229.687, 29.688],
    ["M9", 217.187, 117.188],
    ["M9", 217.187, 123.438],
    ["M9", 217.187, 129.688],
    ["M9", 223.437, 117.188],
    ["M9", 223.437, 123.438],
    ["M9", 223.437, 129.688],
    ["M9", 229.687, 117.188],
    ["M9", 229.687, 123.438],
    ["M9", 229.687, 129.688],
    ["M9", 217.187, 217.188],
    ["M9", 217.187, 223.438],
    ["M9", 217.187, 229.688],
    ["M9", 223.437, 217.188],
    ["M9", 223.437, 223.438],
    ["M9", 223.437, 229.688],
    ["M9", 229.687, 217.188],
    ["M9", 229.687, 223.438],
    ["M9", 229.687, 229.688],
    ["M9", 267.187, 67.188],
    ["M9", 267.187, 73.438],
    ["M9", 267.187, 79.688],
    ["M9", 273.437, 67.188],
    ["M9", 273.437, 73.438],
    ["M9", 273.437, 79.688],
    ["M9", 279.687, 67.188],
    ["M9", 279.687, 73.438],
    ["M9", 279.687, 79.688],
    ["M9", 267.187, 167.188],
    ["M9", 267.187, 173.438],
    ["M9", 267.187, 179.688],
    ["M9", 273.437, 167.188],
    ["M9", 273.437, 173.438],
    ["M9", 273.437, 179.688],
    ["M9", 279.687, 167.188],
    ["M9", 279.687, 173.438],
    ["M9", 279.687, 179.688],
    ["M9", 267.187, 267.188],
    ["M9", 267.187, 273.438],
    ["M9", 267.187, 279.688],
    ["M9", 273.437, 267.188],
    ["M9", 273.437, 273.438],
    ["M9", 273.437, 279.688],
    ["M9", 279.687, 267.188],
    ["M9", 279.687, 273.438],
    ["M9", 279.687, 279.688],
    ["M9", 317.187, 17.188],
    ["M9", 317.187, 23.438],
    ["M9", 317.187, 29.688],
    ["M9", 323.437, 17.188],
    ["M9", 323.437, 23.438],
    ["M9", 323.437, 29.688],
    ["M9", 329.687, 17.188],
    ["M9", 329.687, 23.438],
    ["M9", 329.687, 29.688],
    ["M9", 317.187, 117.188],
    ["M9", 317.187, 123.438],
    ["M9", 317.187, 129.688],
    ["M9", 323.437, 117.188],
    ["M9", 323.437, 123.438],
    ["M9", 323.437, 129.688],
    ["M9", 329.687, 117.188],
    ["M9", 329.687, 123.438],
    ["M9", 329.687, 129.688],
    ["M9", 317.187, 217.188],
    ["M9", 317.187, 223.438],
    ["M9", 317.187, 229.688],
    ["M9", 323.437, 217.188],
    ["M9", 323.437, 223.438],
    ["M9", 323.437, 229.688],
    ["M9", 329.687, 217.188],
    ["M9", 329.687, 223.438],
    ["M9", 329.687, 229.688],
    ["M9", 367.187, 67.188],
    ["M9", 367.187, 73.438],
    ["M9", 367.187, 79.688],
    ["M9", 373.437, 67.188],
    ["M9", 373.437, 73.438],
    ["M9", 373.437, 79.688],
    ["M9", 379.687, 67.188],
    ["M9", 379.687, 73.438],
    ["M9", 379.687, 79.688],
    ["M9", 367.187, 167.188],
    ["M9", 367.187, 173.438],
    ["M9", 367.187, 179.688],
    ["M9", 373.437, 167.188],
    ["M9", 373.437, 173.438],
    ["M9", 373.437, 179.688],
    ["M9", 379.687, 167.188],
    ["M9", 379.687, 173.438],
    ["M9", 379.687, 179.688],
    ["M9", 367.187, 267.188],
    ["M9", 367.187, 273.438],
    ["M9", 367.187, 279.688],
    ["M9", 373.437, 267.188],
    ["M9", 373.437, 273.438],
    ["M9", 373.437, 279.688],
    ["M9", 379.687, 267.188],
    ["M9", 379.687, 273.438],
    ["M9", 379.687, 279.688],
    ["M9", 417.187, 17.188],
    ["M9", 417.187, 23.438],
    ["M9", 417.187, 29.688],
    ["M9", 423.437, 17.188],
    ["M9", 423.437, 23.438],
    ["M9", 423.437, 29.688],
    ["M9", 429.687, 17.188],
    ["M9", 429.687, 23.438],
    ["M9", 429.687, 29.688],
    ["M9", 417.187, 117.188],
    ["M9", 417.187, 123.438],
    ["M9", 417.187, 129.688],
    ["M9", 423.437, 117.188],
    ["M9", 423.437, 123.438],
    ["M9", 423.437, 129.688],
    ["M9", 429.687, 117.188],
    ["M9", 429.687, 123.438],
    ["M9", 429.687, 129.688],
    ["M9", 417.187, 217.188],
    ["M9", 417.187, 223.438],
    ["M9", 417.187, 229.688],
    ["M9", 423.437, 217.188],
    ["M9", 423.437, 223.438],
    ["M9", 423.437, 229.688],
    ["M9", 429.687, 217.188],
    ["M9", 429.687, 223.438],
    ["M9", 429.687, 229.688],
    ["M9", 467.187, 67.188],
    ["M9", 467.187, 73.438],
    ["M9", 467.187, 79.688],
    ["M9", 473.437, 67.188],
    ["M9", 473.437, 73.438],
    ["M9", 473.437, 79.688],
    ["M9", 479.687, 67.188],
    ["M9", 479.687, 73.438],
    ["M9", 479.687, 79.688],
    ["M9", 467.187, 167.188],
    ["M9", 467.187, 173.438],
    ["M9", 467.187, 179.688],
    ["M9", 473.437, 167.188],
    ["M9", 473.437, 173.438],
    ["M9", 473.437, 179.688],
    ["M9", 479.687, 167.188],
    ["M9", 479.687, 173.438],
    ["M9", 479.687, 179.688],
    ["M9", 467.187, 267.188],
    ["M9", 467.187, 273.438],
    ["M9", 467.187, 279.688],
    ["M9", 473.437, 267.188],
    ["M9", 473.437, 273.438],
    ["M9", 473.437, 279.688],
    ["M9", 479.687, 267.188],
    ["M9", 479.687, 273.438],
    ["M9", 479.687, 279.688],
    ["M9", 517.187, 17.188],
    ["M9", 517.187, 23.438],
    ["M9", 517.187, 29.688],
    ["M9", 523.437, 17.188],
    ["M9", 523.437, 23.438],
    ["M9", 523.437, 29.688],
    ["M9", 529.687, 17.188],
    ["M9", 529.687, 23.438],
    ["M9", 529.687, 29.688],
    ["M9", 517.187, 117.188],
    ["M9", 517.187, 123.438],
    ["M9", 517.187, 129.688],
    ["M9", 523.437, 117.188],
    ["M9", 523.437, 123.438],
    ["M9", 523.437, 129.688],
    ["M9", 529.687, 117.188],
    ["M9", 529.687, 123.438],
    ["M9", 529.687, 129.688],
    ["M9", 517.187, 217.188],
    ["M9", 517.187, 223.438],
    ["M9", 517.187, 229.688],
    ["M9", 523.437, 217.188],
    ["M9", 523.437, 223.438],
    ["M9", 523.437, 229.688],
    ["M9", 529.687, 217.188],
    ["M9", 529.687, 223.438],
    ["M9", 529.687, 229.688],
    ["M9", 567.187, 67.188],
    ["M9", 567.187, 73.438],
    ["M9", 567.187, 79.688],
    ["M9", 573.437, 67.188],
    ["M9", 573.437, 73.438],
    ["M9", 573.437, 79.688],
    ["M9", 579.687, 67.188],
    ["M9", 579.687, 73.438],
    ["M9", 579.687, 79.688],
    ["M9", 567.187, 167.188],
    ["M9", 567.187, 173.438],
    ["M9", 567.187, 179.688],
    ["M9", 573.437, 167.188],
    ["M9", 573.437, 173.438],
    ["M9", 573.437, 179.688],
    ["M9", 579.687, 167.188],
    ["M9", 579.687, 173.438],
    ["M9", 579.687, 179.688],
    ["M9", 567.187, 267.188],
    ["M9", 567.187, 273.438],
    ["M9", 567.187, 279.688],
    ["M9", 573.437, 267.188],
    ["M9", 573.437, 273.438],
    ["M9", 573.437, 279.688],
    ["M9", 579.687, 267.188],
    ["M9", 579.687, 273.438],
    ["M9", 579.687, 279.688],
    ["M9", 617.187, 17.188],
    ["M9", 617.187, 23.438],
    ["M9", 617.187, 29.688],
    ["M9", 623.437, 17.188],
    ["M9", 623.437, 23.438],
    ["M9", 623.437, 29.688],
    ["M9", 629.687, 17.188],
    ["M9", 629.687, 23.438],
    ["M9", 629.687, 29.688],
    ["M9", 617.187, 117.188],
    ["M9", 617.187, 123.438],
    ["M9", 617.187, 129.688],
    ["M9", 623.437, 117.188],
    ["M9", 623.437, 123.438],
    ["M9", 623.437, 129.688],
    ["M9", 629.687, 117.188],
    ["M9", 629.687, 123.438],
    ["M9", 629.687, 129.688],
    ["M9", 617.187, 217.188],
    ["M9", 617.187, 223.438],
    ["M9", 617.187, 229.688],
    ["M9", 623.437, 217.188],
    ["M9", 623.437, 223.438],
    ["M9", 623.437, 229.688],
    ["M9", 629.687, 217.188],
    ["M9", 629.687, 223.438],
    ["M9", 629.687, 229.688],
    ["M9", 667.187, 67.188],
    ["M9", 667.187, 73.438],
    ["M9", 667.187, 79.688],
    ["M9", 673.437, 67.188],
    ["M9", 673.437, 73.438],
    ["M9", 673.437, 79.688],
    ["M9", 679.687, 67.188],
    ["M9", 679.687, 73.438],
    ["M9", 679.687, 79.688],
    ["M9", 667.187, 167.188],
    ["M9", 667.187, 173.438],
    ["M9", 667.187, 179.688],
    ["M9", 673.437, 167.188],
    ["M9", 673.437, 173.438],
    ["M9", 673.437, 179.688],
    ["M9", 679.687, 167.188],
    ["M9", 679.687, 173.438],
    ["M9", 679.687, 179.688],
    ["M9", 667.187, 267.188],
    ["M9", 667.187, 273.438],
    ["M9", 667.187, 279.688],
    ["M9", 673.437, 267.188],
    ["M9", 673.437, 273.438],
    ["M9", 673.437, 279.688],
    ["M9", 679.687, 267.188],
    ["M9", 679.687, 273.438],
    ["M9", 679.687, 279.688],
    ["M9", 717.187, 17.188],
    ["M9", 717.187, 23.438],
    ["M9", 717.187, 29.688],
    ["M9", 723.437, 17.188],
    ["M9", 723.437, 23.438],
    ["M9", 723.437, 29.688],
    ["M9", 729.687, 17.188],
    ["M9", 729.687, 23.438],
    ["M9", 729.687, 29.688],
    ["M9", 717.187, 117.188],
    ["M9", 717.187, 123.438],
    ["M9", 717.187, 129.688],
    ["M9", 723.437, 117.188],
    ["M9", 723.437, 123.438],
    ["M9", 723.437, 129.688],
    ["M9", 729.687, 117.188],
    ["M9", 729.687, 123.438],
    ["M9", 729.687, 129.688],
    ["M9", 717.187, 217.188],
    ["M9", 717.187, 223.438],
    ["M9", 717.187, 229.688],
    ["M9", 723.437, 217.188],
    ["M9", 723.437, 223.438],
    ["M9", 723.437, 229.688],
    ["M9", 729.687, 217.188],
    ["M9", 729.687, 223.438],
    ["M9", 729.687, 229.688],
    ["M9", 767.187, 67.188],
    ["M9", 767.187, 73.438],
    ["M9", 767.187, 79.688],
    ["M9", 773.437, 67.188],
    ["M9", 773.437, 73.438],
    ["M9", 773.437, 79.688],
    ["M9", 779.687, 67.188],
    ["M9", 779.687, 73.438],
    ["M9", 779.687, 79.688],
    ["M9", 767.187, 167.188],
    ["M9", 767.187, 173.438],
    ["M9", 767.187, 179.688],
    ["M9", 773.437, 167.188],
    ["M9", 773.437, 173.438],
    ["M9", 773.437, 179.688],
    ["M9", 779.687, 167.188],
    ["M9", 779.687, 173.438],
    ["M9", 779.687, 179.688],
    ["M9", 767.187, 267.188],
    ["M9", 767.187, 273.438],
    ["M9", 767.187, 279.688],
    ["M9", 773.437, 267.188],
    ["M9", 773.437, 273.438],
    ["M9", 773.437, 279.688],
    ["M9", 779.687, 267.188],
    ["M9", 779.687, 273.438],
    ["M9", 779.687, 279.688],
    ["M9", 817.187, 17.188],
    ["M9", 817.187, 23.438],
    ["M9", 817.187, 29.688],
    ["M9", 823.437, 17.188],
    ["M9", 823.437, 23.438],
    ["M9", 823.437, 29.688],
    ["M9", 829.687, 17.188],
    ["M9", 829.687, 23.438],
    ["M9", 829.687, 29.688],
    ["M9", 817.187, 117.188],
    ["M9", 817.187, 123.438],
    ["M9", 817.187, 129.688],
    ["M9", 823.437, 117.188],
    ["M9", 823.437, 123.438],
    ["M9", 823.437, 129.688],
    ["M9", 829.687, 117.188],
    ["M9", 829.687, 123.438],
    ["M9", 829.687, 129.688],
    ["M9", 817.187, 217.188],
    ["M9", 817.187, 223.438],
    ["M9", 817.187, 229.688],
    ["M9", 823.437, 217.188],
    ["M9", 823.437, 223.438],
    ["M9", 823.437, 229.688],
    ["M9", 829.687, 217.188],
    ["M9", 829.687, 223.438],
    ["M9", 829.687, 229.688],
    ["M9", 867.187, 67.188],
    ["M9", 867.187, 73.438],
    ["M9", 867.187, 79.688],
    ["M9", 873.437, 67.188],
    ["M9", 873.437, 73.438],
    ["M9", 873.437, 79.688],
    ["M9", 879.687, 67.188],
    ["M9", 879.687, 73.438],
    ["M9", 879.687, 79.688],
    ["M9", 867.187, 167.188],
    ["M9", 867.187, 173.438],
    ["M9", 867.187, 179.688],
    ["M9", 873.437, 167.188],
    ["M9", 873.437, 173.438],
    ["M9", 873.437, 179.688],
    ["M9", 879.687, 167.188],
    ["M9", 879.687, 173.438],
    ["M9", 879.687, 179.688],
    ["M9", 867.187, 267.188],
    ["M9", 867.187, 273.438],
    ["M9", 867.187, 279.688],
    ["M9", 873.437, 267.188],
    ["M9", 873.437, 273.438],
    ["M9", 873.437, 279.688],
    ["M9", 879.687, 267.188],
    ["M9", 879.687, 273.438],
    ["M9", 879.687, 279.688],
    ["M9", 917.187, 17.188],
    ["M9", 917.187, 23.438],
    ["M9", 917.187, 29.688],
    ["M9", 923.437, 17.188],
    ["M9", 923.437, 23.438],
    ["M9", 923.437, 29.688],
    ["M9", 929.687, 17.188],
    ["M9", 929.687, 23.438],
    ["M9", 929.687, 29.688],
    ["M9", 917.187, 117.188],
    ["M9", 917.187, 123.438],
    ["M9", 917.187, 129.688],
    ["M9", 923.437, 117.188],
    ["M9", 923.437, 123.438],
    ["M9", 923.437, 129.688],
    ["M9", 929.687, 117.188],
    ["M9", 929.687, 123.438],
    ["M9", 929.687, 129.688],
    ["M9", 917.187, 217.188],
    ["M9", 917.187, 223.438],
    ["M9", 917.187, 229.688],
    ["M9", 923.437, 217.188],
    ["M9", 923.437, 223.438],
    ["M9", 923.437, 229.688],
    ["M9", 929.687, 217.188],
    ["M9", 929.687, 223.438],
    ["M9", 929.687, 229.688],
    ["M9", 967.187, 67.188],
    ["M9", 967.187, 73.438],
    ["M9", 967.187, 79.688],
    ["M9", 973.437, 67.188],
    ["M9", 973.437, 73.438],
    ["M9", 973.437, 79.688],
    ["M9", 979.687, 67.188],
    ["M9", 979.687, 73.438],
    ["M9", 979.687, 79.688],
    ["M9", 967.187, 167.188],
    ["M9", 967.187, 173.438],
    ["M9", 967.187, 179.688],
    ["M9", 973.437, 167.188],
    ["M9", 973.437, 173.438],
    ["M9", 973.437, 179.688],
    ["M9", 979.687, 167.188],
    ["M9", 979.687, 173.438],
    ["M9", 979.687, 179.688],
    ["M9", 967.187, 267.188],
    ["M9", 967.187, 273.438],
    ["M9", 967.187, 279.688],
    ["M9", 973.437, 267.188],
    ["M9", 973.437, 273.438],
    ["M9", 973.437, 279.688],
    ["M9", 979.687, 267.188],
    ["M9", 979.687, 273.438],
    ["M9", 979.687, 279.688]
]
sources.VSS = [
    ["M9", 20.312, 70.313],
    ["M9", 20.312, 76.563],
    ["M9", 20.312, 82.813],
    ["M9", 26.562, 70.313],
    ["M9", 26.562, 76.563],
    ["M9", 26.562, 82.813],
    ["M9", 32.812, 70.313],
    ["M9", 32.812, 76.563],
    ["M9", 32.812, 82.813],
    ["M9", 20.312, 170.313],
    ["M9", 20.312, 176.563],
    ["M9", 20.312, 182.813],
    ["M9", 26.562, 170.313],
    ["M9", 26.562, 176.563],
    ["M9", 26.562, 182.813],
    ["M9", 32.812, 170.313],
    ["M9", 32.812, 176.563],
    ["M9", 32.812, 182.813],
    ["M9", 20.312, 270.313],
    ["M9", 20.312, 276.563],
    ["M9", 20.312, 282.813],
    ["M9", 26.562, 270.313],
    ["M9", 26.562, 276.563],
    ["M9", 26.562, 282.813],
    ["M9", 32.812, 270.313],
    ["M9", 32.812, 276.563],
    ["M9", 32.812, 282.813],
    ["M9", 70.312, 20.313],
    ["M9", 70.312, 26.563],
    ["M9", 70.312, 32.813],
    ["M9", 76.562, 20.313],
    ["M9", 76.562, 26.563],
    ["M9", 76.562, 32.813],
    ["M9", 82.812, 20.313],
    ["M9", 82.812, 26.563],
    ["M9", 82.812, 32.813],
    ["M9", 70.312, 120.313],
    ["M9", 70.312, 126.563],
    ["M9", 70.312, 132.813],
    ["M9", 76.562, 120.313],
    ["M9", 76.562, 126.563],
    ["M9", 76.562, 132.813],
    ["M9", 82.812, 120.313],
    ["M9", 82.812, 126.563],
    ["M9", 82.812, 132.813],
    ["M9", 70.312, 220.313],
    ["M9", 70.312, 226.563],
    ["M9", 70.312, 232.813],
    ["M9", 76.562, 220.313],
    ["M9", 76.562, 226.563],
    ["M9", 76.562, 232.813],
    ["M9", 82.812, 220.313],
    ["M9", 82.812, 226.563],
    ["M9", 82.812, 232.813],
    ["M9", 120.312, 70.313],
    ["M9", 120.312, 76.563],
    ["M9", 120.312, 82.813],
    ["M9", 126.562, 70.313],
    ["M9", 126.562, 76.563],
    ["M9", 126.562, 82.813],
    ["M9", 132.812, 70.313],
    ["M9", 132.812, 76.563],
    ["M9", 132.812, 82.813],
    ["M9", 120.312, 170.313],
    ["M9", 120.312, 176.563],
    ["M9", 120.312, 182.813],
    ["M9", 126.562, 170.313],
    ["M9", 126.562, 176.563],
    ["M9", 126.562, 182.813],
    ["M9", 132.812, 170.313],
    ["M9", 132.812, 176.563],
    ["M9", 132.812, 182.813],
    ["M9", 120.312, 270.313],
    ["M9", 120.312, 276.563],
    ["M9", 120.312, 282.813],
    ["M9", 126.562, 270.313],
    ["M9", 126.562, 276.563],
    ["M9", 126.562, 282.813],
    ["M9", 132.812, 270.313],
    ["M9", 132.812, 276.563],
    ["M9", 132.812, 282.813],
    ["M9", 170.312, 20.313],
    ["M9", 170.312, 26.563],
    ["M9", 170.312, 32.813],
    ["M9", 176.562, 20.313],
    ["M9", 176.562, 26.563],
    ["M9", 176.562, 32.813],
    ["M9", 182.812, 20.313],
    ["M9", 182.812, 26.563],
    ["M9", 182.812, 32.813],
    ["M9", 170.312, 120.313],
    ["M9", 170.312, 126.563],
    ["M9", 170.312, 132.813],
    ["M9", 176.562, 120.313],
    ["M9", 176.562, 126.563],
    ["M9", 176.562, 132.813],
    ["M9", 182.812, 120.313],
    ["M9", 182.812, 126.563],
    ["M9", 182.812, 132.813],
    ["M9", 170.312, 220.313],
    ["M9", 170.312, 226.563],
    ["M9", 170.312, 232.813],
    ["M9", 176.562, 220.313],
    ["M9", 176.562, 226.563],
    ["M9", 176.562, 232.813],
    ["M9", 182.812, 220.313],
    ["M9", 182.812, 226.563],
    ["M9", 182.812, 232.813],
    ["M9", 220.312, 70.313],
    ["M9", 220.312, 76.563],
    ["M9", 220.312, 82.813],
    ["M9", 226.562, 70.313],
    ["M9", 226.562, 76.563],
    ["M9", 226.562, 82.813],
    ["M9", 232.812, 70.313],
    ["M9", 232.812, 76.563],
    ["M9", 232.812, 82.813],
    ["M9", 220.312, 170.313],
    ["M9", 220.312, 176.563],
    ["M9", 220.312, 182.813],
    ["M9", 226.562, 170.313],
    ["M9", 226.562, 176.563],
    ["M9", 226.562, 182.813],
    ["M9", 232.812, 170.313],
    ["M9", 232.812, 176.563],
    ["M9", 232.812, 182.813],
    ["M9", 220.312, 270.313],
    ["M9", 220.312, 276.563],
    ["M9", 220.312, 282.813],
    ["M9", 226.562, 270.313],
    ["M9", 226.562, 276.563],
    ["M9", 226.562, 282.813],
    ["M9", 232.812, 270.313],
    ["M9", 232.812, 276.563],
    ["M9", 232.812, 282.813],
    ["M9", 270.312, 20.313],
    ["M9", 270.312, 26.563],
    ["M9", 270.312, 32.813],
    ["M9", 276.562, 20.313],
    ["M9", 276.562, 26.563],
    ["M9", 276.562, 32.813],
    ["M9", 282.812, 20.313],
    ["M9", 282.812, 26.563],
    ["M9", 282.812, 32.813],
    ["M9", 270.312, 120.313],
    ["M9", 270.312, 126.563],
    ["M9", 270.312, 132.813],
    ["M9", 276.562, 120.313],
    ["M9", 276.562, 126.563],
    ["M9", 276.562, 132.813],
    ["M9", 282.812, 120.313],
    ["M9", 282.812, 126.563],
    ["M9", 282.812, 132.813],
    ["M9", 270.312, 220.313],
    ["M9", 270.312, 226.563],
    ["M9", 270.312, 232.813],
    ["M9", 276.562, 220.313],
    ["M9", 276.562, 226.563],
    ["M9", 276.562, 232.813],
    ["M9", 282.812, 220.313],
    ["M9", 282.812, 226.563],
    ["M9", 282.812, 232.813],
    ["M9", 320.312, 70.313],
    ["M9", 320.312, 76.563],
    ["M9", 320.312, 82.813],
    ["M9", 326.562, 70.313],
    ["M9", 326.562, 76.563],
    ["M9", 326.562, 82.813],
    ["M9", 332.812, 70.313],
    ["M9", 332.812, 76.563],
    ["M9", 332.812, 82.813],
    ["M9", 320.312, 170.313],
    ["M9", 320.312, 176.563],
    ["M9", 320.312, 182.813],
    ["M9", 326.562, 170.313],
    ["M9", 326.562, 176.563],
    ["M9", 326.562, 182.813],
    ["M9", 332.812, 170.313],
    ["M9", 332.812, 176.563],
    ["M9", 332.812, 182.813],
    ["M9", 320.312, 270.313],
    ["M9", 320.312, 276.563],
    ["M9", 320.312, 282.813],
    ["M9", 326.562, 270.313],
    ["M9", 326.562, 276.563],
    ["M9", 326.562, 282.813],
    ["M9", 332.812, 270.313],
    ["M9", 332.812, 276.563],
    ["M9", 332.812, 282.813],
    ["M9", 370.312, 20.313],
    ["M9", 370.312, 26.563],
    ["M9", 370.312, 32.813],
    ["M9", 376.562, 20.313],
    ["M9", 376.562, 26.563],
    ["M9", 376.562, 32.813],
    ["M9", 382.812, 20.313],
    ["M9", 382.812, 26.563],
    ["M9", 382.812, 32.813],
    ["M9", 370.312, 120.313],
    ["M9", 370.312, 126.563],
    ["M9", 370.312, 132.813],
    ["M9", 376.562, 120.313],
    ["M9", 376.562, 126.563],
    ["M9", 376.562, 132.813],
    ["M9", 382.812, 120.313],
    ["M9", 382.812, 126.563],
    ["M9", 382.812, 132.813],
    ["M9", 370.312, 220.313],
    ["M9", 370.312, 226.563],
    ["M9", 370.312, 232.813],
    ["M9", 376.562, 220.313],
    ["M9", 376.562, 226.563],
    ["M9", 376.562, 232.813],
    ["M9", 382.812, 220.313],
    ["M9", 382.812, 226.563],
    ["M9", 382.812, 232.813],
    ["M9", 420.312, 70.313],
    ["M9", 420.312, 76.563],
    ["M9", 420.312, 82.813],
    ["M9", 426.562, 70.313],
    ["M9", 426.562, 76.563],
    ["M9", 426.562, 82.813],
    ["M9", 432.812, 70.313],
    ["M9", 432.812, 76.563],
    ["M9", 432.812, 82.813],
    ["M9", 420.312, 170.313],
    ["M9", 420.312, 176.563],
    ["M9", 420.312, 182.813],
    ["M9", 426.562, 170.313],
    ["M9", 426.562, 176.563],
    ["M9", 426.562, 182.813],
    ["M9", 432.812, 170.313],
    ["M9", 432.812, 176.563],
    ["M9", 432.812, 182.813],
    ["M9", 420.312, 270.313],
    ["M9", 420.312, 276.563],
    ["M9", 420.312, 282.813],
    ["M9", 426.562, 270.313],
    ["M9", 426.562, 276.563],
    ["M9", 426.562, 282.813],
    ["M9", 432.812, 270.313],
    ["M9", 432.812, 276.563],
    ["M9", 432.812, 282.813],
    ["M9", 470.312, 20.313],
    ["M9", 470.312, 26.563],
    ["M9", 470.312, 32.813],
    ["M9", 476.562, 20.313],
    ["M9", 476.562, 26.563],
    ["M9", 476.562, 32.813],
    ["M9", 482.812, 20.313],
    ["M9", 482.812, 26.563],
    ["M9", 482.812, 32.813],
    ["M9", 470.312, 120.313],
    ["M9", 470.312, 126.563],
    ["M9", 470.312, 132.813],
    ["M9", 476.562, 120.313],
    ["M9", 476.562, 126.563],
    ["M9", 476.562, 132.813],
    ["M9", 482.812, 120.313],
    ["M9", 482.812, 126.563],
    ["M9", 482.812, 132.813],
    ["M9", 470.312, 220.313],
    ["M9", 470.312, 226.563],
    ["M9", 470.312, 232.813],
    ["M9", 476.562, 220.313],
    ["M9", 476.562, 226.563],
    ["M9", 476.562, 232.813],
    ["M9", 482.812, 220.313],
    ["M9", 482.812, 226.563],
    ["M9", 482.812, 232.813],
    ["M9", 520.312, 70.313],
    ["M9", 520.312, 76.563],
    ["M9", 520.312, 82.813],
    ["M9", 526.562, 70.313],
    ["M9", 526.562, 76.563],
    ["M9", 526.562, 82.813],
    ["M9", 532.812, 70.313],
    ["M9", 532.812, 76.563],
    ["M9", 532.812, 82.813],
    ["M9", 520.312, 170.313],
    ["M9", 520.312, 176.563],
    ["M9", 520.312, 182.813],
    ["M9", 526.562, 170.313],
    ["M9", 526.562, 176.563],
    ["M9", 526.562, 182.813],
    ["M9", 532.812, 170.313],
    ["M9", 532.812, 176.563],
    ["M9", 532.812, 182.813],
    ["M9", 520.312, 270.313],
    ["M9", 520.312, 276.563],
    ["M9", 520.312, 282.813],
    ["M9", 526.562, 270.313],
    ["M9", 526.562, 276.563],
    ["M9", 526.562, 282.813],
    ["M9", 532.812, 270.313],
    ["M9", 532.812, 276.563],
    ["M9", 532.812, 282.813],
    ["M9", 570.312, 20.313],
    ["M9", 570.312, 26.563],
    ["M9", 570.312, 32.813],
    ["M9", 576.562, 20.313],
    ["M9", 576.562, 26.563],
    ["M9", 576.562, 32.813],
    ["M9", 582.812, 20.313],
    ["M9", 582.812, 26.563],
    ["M9", 582.812, 32.813],
    ["M9", 570.312, 120.313],
    ["M9", 570.312, 126.563],
    ["M9", 570.312, 132.813],
    ["M9", 576.562, 120.313],
    ["M9", 576.562, 126.563],
    ["M9", 576.562, 132.813],
    ["M9", 582.812, 120.313],
    ["M9", 582.812, 126.563],
    ["M9", 582.812, 132.813],
    ["M9", 570.312, 220.313],
    ["M9", 570.312, 226.563],
    ["M9", 570.312, 232.813],
    ["M9", 576.562, 220.313],
    ["M9", 576.562, 226.563],
    ["M9", 576.562, 232.813],
    ["M9", 582.812, 220.313],
    ["M9", 582.812, 226.563],
    ["M9", 582.812, 232.813],
    ["M9", 620.312, 70.313],
    ["M9", 620.312, 76.563],
    ["M9", 620.312, 82.813],
    ["M9", 626.562, 70.313],
    ["M9", 626.562, 76.563],
    ["M9", 626.562, 82.813],
    ["M9", 632.812, 70.313],
    ["M9", 632.812, 76.563],
    ["M9", 632.812, 82.813],
    ["M9", 620.312, 170.313],
    ["M9", 620.312, 176.563],
    ["M9", 620.312, 182.813],
    ["M9", 626.562, 170.313],
    ["M9", 626.562, 176.563],
    ["M9", 626.562, 182.813],
    ["M9", 632.812, 170.313],
    ["M9", 632.812, 176.563],
    ["M9", 632.812, 182.813],
    ["M9", 620.312, 270.313],
    ["M9", 620.312, 276.563],
    ["M9", 620.312, 282.813],
    ["M9", 626.562, 270.313],
    ["M9", 626.562, 276.563],
    ["M9", 626.562, 282.813],
    ["M9", 632.812, 270.313],
    ["M9", 632.812, 276.563],
    ["M9", 632.812, 282.813],
    ["M9", 670.312, 20.313],
    ["M9", 670.312, 26.563],
    ["M9", 670.312, 32.813],
    ["M9", 676.562, 20.313],
    ["M9", 676.562, 26.563],
    ["M9", 676.562, 32.813],
    ["M9", 682.812, 20.313],
    ["M9", 682.812, 26.563],
    ["M9", 682.812, 32.813],
    ["M9", 670.312, 120.313],
    ["M9", 670.312, 126.563],
    ["M9", 670.312, 132.813],
    ["M9", 676.562, 120.313],
    ["M9", 676.562, 126.563],
    ["M9", 676.562, 132.813],
    ["M9", 682.812, 120.313],
    ["M9", 682.812, 126.563],
    ["M9", 682.812, 132.813],
    ["M9", 670.312, 220.313],
    ["M9", 670.312, 226.563],
    ["M9", 670.312, 232.813],
    ["M9", 676.562, 220.313],
    ["M9", 676.562, 226.563],
    ["M9", 676.562, 232.813],
    ["M9", 682.812, 220.313],
    ["M9", 682.812, 226.563],
    ["M9", 682.812, 232.813],
    ["M9", 720.312, 70.313],
    ["M9", 720.312, 76.563],
    ["M9", 720.312, 82.813],
    ["M9", 726.562, 70.313],
    ["M9", 726.562, 76.563],
    ["M9", 726.562, 82.813],
    ["M9", 732.812, 70.313],
    ["M9", 732.812, 76.563],
    ["M9", 732.812, 82.813],
    ["M9", 720.312, 170.313],
    ["M9", 720.312, 176.563],
    ["M9", 720.312, 182.813],
    ["M9", 726.562, 170.313],
    ["M9", 726.562, 176.563],
    ["M9", 726.562, 182.813],
    ["M9", 732.812, 170.313],
    ["M9", 732.812, 176.563],
    ["M9", 732.812, 182.813],
    ["M9", 720.312, 270.313],
    ["M9", 720.312, 276.563],
    ["M9", 720.312, 282.813],
    ["M9", 726.562, 270.313],
    ["M9", 726.562, 276.563],
    ["M9", 726.562, 282.813],
    ["M9", 732.812, 270.313],
    ["M9", 732.812, 276.563],
    ["M9", 732.812, 282.813],
    ["M9", 770.312, 20.313],
    ["M9", 770.312, 26.563],
    ["M9", 770.312, 32.813],
    ["M9", 776.562, 20.313],
    ["M9", 776.562, 26.563],
    ["M9", 776.562, 32.813],
    ["M9", 782.812, 20.313],
    ["M9", 782.812, 26.563],
    ["M9", 782.812, 32.813],
    ["M9", 770.312, 120.313],
    ["M9", 770.312, 126.563],
    ["M9", 770.312, 132.813],
    ["M9", 776.562, 120.313],
    ["M9", 776.562, 126.563],
    ["M9", 776.562, 132.813],
    ["M9", 782.812, 120.313],
    ["M9", 782.812, 126.563],
    ["M9", 782.812, 132.813],
    ["M9", 770.312, 220.313],
    ["M9", 770.312, 226.563],
    ["M9", 770.312, 232.813],
    ["M9", 776.562, 220.313],
    ["M9", 776.562, 226.563],
    ["M9", 776.562, 232.813],
    ["M9", 782.812, 220.313],
    ["M9", 782.812, 226.563],
    ["M9", 782.812, 232.813],
    ["M9", 820.312, 70.313],
    ["M9", 820.312, 76.563],
    ["M9", 820.312, 82.813],
    ["M9", 826.562, 70.313],
    ["M9", 826.562, 76.563],
    ["M9", 826.562, 82.813],
    ["M9", 832.812, 70.313],
    ["M9", 832.812, 76.563],
    ["M9", 832.812, 82.813],
    ["M9", 820.312, 170.313],
    ["M9", 820.312, 176.563],
    ["M9", 820.312, 182.813],
    ["M9", 826.562, 170.313],
    ["M9", 826.562, 176.563],
    ["M9", 826.562, 182.813],
    ["M9", 832.812, 170.313],
    ["M9", 832.812, 176.563],
    ["M9", 832.812, 182.813],
    ["M9", 820.312, 270.313],
    ["M9", 820.312, 276.563],
    ["M9", 820.312, 282.813],
    ["M9", 826.562, 270.313],
    ["M9", 826.562, 276.563],
    ["M9", 826.562, 282.813],
    ["M9", 832.812, 270.313],
    ["M9", 832.812, 276.563],
    ["M9", 832.812, 282.813],
    ["M9", 870.312, 20.313],
    ["M9", 870.312, 26.563],
    ["M9", 870.312, 32.813],
    ["M9", 876.562, 20.313],
    ["M9", 876.562, 26.563],
    ["M9", 876.562, 32.813],
    ["M9", 882.812, 20.313],
    ["M9", 882.812, 26.563],
    ["M9", 882.812, 32.813],
    ["M9", 870.312, 120.313],
    ["M9", 870.312, 126.563],
    ["M9", 870.312, 132.813],
    ["M9", 876.562, 120.313],
    ["M9", 876.562, 126.563],
    ["M9", 876.562, 132.813],
    ["M9", 882.812, 120.313],
    ["M9", 882.812, 126.563],
    ["M9", 882.812, 132.813],
    ["M9", 870.312, 220.313],
    ["M9", 870.312, 226.563],
    ["M9", 870.312, 232.813],
    ["M9", 876.562, 220.313],
    ["M9", 876.562, 226.563],
    ["M9", 876.562, 232.813],
    ["M9", 882.812, 220.313],
    ["M9", 882.812, 226.563],
    ["M9", 882.812, 232.813],
    ["M9", 920.312, 70.313],
    ["M9", 920.312, 76.563],
    ["M9", 920.312, 82.813],
    ["M9", 926.562, 70.313],
    ["M9", 926.562, 76.563],
    ["M9", 926.562, 82.813],
    ["M9", 932.812, 70.313],
    ["M9", 932.812, 76.563],
    ["M9", 932.812, 82.813],
    ["M9", 920.312, 170.313],
    ["M9", 920.312, 176.563],
    ["M9", 920.312, 182.813],
    ["M9", 926.562, 170.313],
    ["M9", 926.562, 176.563],
    ["M9", 926.562, 182.813],
    ["M9", 932.812, 170.313],
    ["M9", 932.812, 176.563],
    ["M9", 932.812, 182.813],
    ["M9", 920.312, 270.313],
    ["M9", 920.312, 276.563],
    ["M9", 920.312, 282.813],
    ["M9", 926.562, 270.313],
    ["M9", 926.562, 276.563],
    ["M9", 926.562, 282.813],
    ["M9", 932.812, 270.313],
    ["M9", 932.812, 276.563],
    ["M9", 932.812, 282.813],
    ["M9", 970.312, 20.313],
    ["M9", 970.312, 26.563],
    ["M9", 970.312, 32.813],
    ["M9", 976.562, 20.313],
    ["M9", 976.562, 26.563],
    ["M9", 976.562, 32.813],
    ["M9", 982.812, 20.313],
    ["M9", 982.812, 26.563],
    ["M9", 982.812, 32.813],
    ["M9", 970.312, 120.313],
    ["M9", 970.312, 126.563],
    ["M9", 970.312, 132.813],
    ["M9", 976.562, 120.313],
    ["M9", 976.562, 126.563],
    ["M9", 976.562, 132.813],
    ["M9", 982.812, 120.313],
    ["M9", 982.812, 126.563],
    ["M9", 982.812, 132.813],
    ["M9", 970.312, 220.313],
    ["M9", 970.312, 226.563],
    ["M9", 970.312, 232.813],
    ["M9", 976.562, 220.313],
    ["M9", 976.562, 226.563],
    ["M9", 976.562, 232.813],
    ["M9", 982.812, 220.313],
    ["M9", 982.812, 226.563],
    ["M9", 982.812, 232.813]
]
