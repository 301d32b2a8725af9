# modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/gse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gse/mbist.sdc"]

[timing]
# resets and handshakes between clk and ring_clk are bounded by one core
# period; in shift, scan_en's input delay taken against the other clock by
# one shift period
max_delay_ns = 10.0

# In shift the outside delays stay as in the functional modes, because they
# are wire and the neighbours' registers, which do not scale with the clock.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan pins in shift, 4.5 ns outside as the ring pins on the same edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan_en in shift, the same 4.5 ns on either clock; held at 0 in the other modes
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.5]

# at the core clock they carry nothing, and 250 ps leave room for the wire to a
# slice within the slice's own 550 ps
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# memory test status, registered, as the egress pins
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.4]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

# crossings between clk and ring_clk, and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each into a two-stage synchroniser of its own clock; ring_rst_n also into a two-stage chain in clk that tells the core whether the ring is in reset"

[[crossing]]
scheme = "static"
from = ["mbist_en", "test_mode"]
reason = "test straps that hold one value for a whole run, set by case analysis in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_send.req", "u_config_receive.ack", "u_status_send.req", "u_ring_node.u_status_receive.ack", "cfg_missing"]
reason = "four-phase requests and acknowledges, and the core's request for a configuration reload, each into a gse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_send.data", "u_status_send.data"]
reason = "handshake data, held from the rise of the request to the fall of the acknowledge and captured on the synchronised request"
