# TIME-OUTS
# The timing audit of a whole run traces every port on its own before and after the exceptions, which takes about 85
# minutes at SS on this block, and longer while layouts run beside it.
patience = 10

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# COVERAGE
[[coverage.exclude]]
module = "lis_bank"
text = ["3'b100: free_next = free_less1;", "3'b101: free_next = free_count;"]
reason = "insert port 1 is used only together with port 0, since a second re-steer insert implies a first and dispatch_take[1] implies a first dispatch insert, so insert_valid is never 2'b10"

[[coverage.exclude]]
module = "lis_predict"
text = ["end else if (base_write[r]) begin"]
reason = "the clock gate of each base-value register opens only for a write or a reset, so its hold arm runs only while scan_en opens every gate in scan shift, which no functional run drives"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into eight chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives each reset in step with the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_csr.acknowledge", "u_core_reset.reset_register"]
reason = "the request and acknowledge levels of the four-phase handshake and the core reset level each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_data", "u_csr.reply_error", "u_csr.reply_data"]
reason = "request and reply words are held stable while their level is high and are taken only after the synchronized level"

# EXTRA BENCH
# Fills each bank from both ends with waiting loads and re-steers, which the dispatch floor keeps the main bench's
# streams from doing.
[[extra_bench]]
top = "lis_fill_tb"
files = ["model/lis_model.sv", "tb/lis_fill_tb.sv"]
plusargs = ["+seed=1"]
