# savona_rx sign-off settings shared by the base and its ECO

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance in farads, so the
# kit's own SRAM views are named instead
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification gives no budget
# Scan and reset pins in the functional mode are held or asynchronous; their drive and load
# follow the other ports. Shift budgets are a quarter of the 40 ns scan period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Scan ports stand in the RTL with scan_out tied low; chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL carries only the ports"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc.write_gray", "u_adc.read_gray", "u_adc.overflow", "u_adc.u_adc_link.hold", "u_adc.u_adc_link.ack", "u_adc.u_core_link.hold", "u_adc.u_core_link.ack", "u_ring.req_toggle", "u_ring.ack_toggle", "u_ring.u_ring_link.hold", "u_ring.u_ring_link.ack", "u_ring.u_core_link.hold", "u_ring.u_core_link.ack"]
reason = "FIFO Gray pointers, the sticky overflow flag, the reset handshakes' hold and acknowledge and the ring request and acknowledge toggles each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_adc.g_storage[*].held"]
to = ["u_adc.word"]
reason = "a FIFO word is read only once the synchronized write pointer covers its entry, and the entry is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.addr_hold", "u_ring.data_hold"]
to = ["u_ring.reg_write", "u_ring.reg_addr", "u_ring.reg_wdata"]
reason = "the ring node holds the request fields from before it flips the request toggle until the acknowledge returns, and the core captures them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rdata_hold"]
to = ["u_ring.data_hold"]
reason = "the core holds read data from before it flips the acknowledge toggle until the next request, and the ring node loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin reset reaches only its own domain's reset synchronizer, which asserts at once and releases after two edges"
