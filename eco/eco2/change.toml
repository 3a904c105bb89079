# ECO 2 at gate level, on the spare cells of the grade's routed top
#
# Leaves name ports and registers of the base; a register stands for its state. Signals are functions of the leaves,
# written as in Liberty, and each is found in the routed netlist as the net that carries exactly that function with
# scan_en at 0. Flops and gates go onto spares of their kind. A pin that the change leaves out keeps its tie.

[leaves]
psel = "port apb_psel"
penable = "port apb_penable"
pwrite = "port apb_pwrite"
pwdata1 = "port apb_pwdata[1]"
presetn = "port presetn"
rst_n = "port rst_n"
test_mode = "port test_mode"
a2 = "port apb_paddr[2]"
a3 = "port apb_paddr[3]"
a4 = "port apb_paddr[4]"
a5 = "port apb_paddr[5]"
a6 = "port apb_paddr[6]"
a7 = "port apb_paddr[7]"
a8 = "port apb_paddr[8]"
a9 = "port apb_paddr[9]"
a10 = "port apb_paddr[10]"
a11 = "port apb_paddr[11]"
pready = "register u_control.u_apb_registers.apb_pready"
pslverr = "register u_control.u_apb_registers.apb_pslverr"
apb_sync = "register u_control.u_apb_reset_sync.stage2"
core_sync = "register u_control.u_core_reset_sync.stage2"
apb_core_sync = "register u_control.u_apb_reset_core_sync.stage2"
ports_hold = "register u_control.u_bist_controller.ports_hold"

# Signals of the base
[signals]
pwdata1 = "pwdata1"
apb_reset_n = "test_mode & presetn | !test_mode & apb_sync"
a2 = "a2"
a3 = "a3"
a10 = "a10"
a11 = "a11"
upper_any = "a4 | a5 | a6 | a7 | a8 | a9"
lower_any = "a2 | a3 | a10 | a11"
write_control = "psel & penable & pwrite & pready & !pslverr & a2 & !a3 & !upper_any & !a10 & !a11"
read_strobe_n = "!(psel & !pwrite & (test_mode & presetn | !test_mode & apb_sync))"
cross_reset = "!((test_mode & rst_n | !test_mode & core_sync) & (test_mode & presetn | !test_mode & apb_core_sync))"

# New registers, with the register of the patched RTL that each becomes
[flops.load_enable]
clock = "pclk"
register = "u_control.u_apb_registers.load_enable"
crossing = "CONTROL.LOAD_ENABLE (ECO 2) is a level that changes only on an APB write, taken into clk by a two-flop synchronizer of its own on a spare pair, as UOP_ENABLE is"

[flops.enable_stage1]
clock = "clk"
register = "u_control.u_load_enable_sync.stage1"
pair = "first"

[flops.enable_stage2]
clock = "clk"
register = "u_control.u_load_enable_sync.stage2"
pair = "second"

# Pins of the base that move onto the change's nets; the net that each leaves becomes a signal of that name, and a
# gate that drives the name drives the pin
[moves.prdata0_old]
pin = "u_control.u_apb_registers.apb_prdata[0]/D"

[moves.prdata1_old]
pin = "u_control.u_apb_registers.apb_prdata[1]/D"

# The input of the ready register's gate that carries !ports_hold
[moves.ready_hold_old]
cone_of = "u_load_port.ready/D"
function = "!ports_hold"

# Gates, each a spare of the named kind; flop pins are FLOP.D and FLOP.QN
# A port's first load must be a buffer, and apb_pwdata[1] had none, since no logic read it before.
[gates.pwdata1_buffer]
kind = "buf"
pins = { A = "pwdata1" }

[gates.load_enable_hold]
kind = "oa21"
pins = { A1 = "load_enable.QN", A2 = "write_control", B = "apb_reset_n" }

[gates.load_enable_set]
kind = "inv"
pins = { A = "load_enable_hold" }

[gates.load_enable_next]
kind = "ao21"
pins = { A1 = "pwdata1_buffer", A2 = "write_control", B = "load_enable_set" }
drives = ["load_enable.D"]

[gates.load_enable_value]
kind = "inv"
pins = { A = "load_enable.QN" }

[gates.read_strobe]
kind = "inv"
pins = { A = "read_strobe_n" }

[gates.word_id]
kind = "nor2"
pins = { A = "upper_any", B = "lower_any" }

[gates.word_id_n]
kind = "inv"
pins = { A = "word_id" }

# The CONTROL word decode, which the base need not carry on a net of its own
[gates.word_low]
kind = "nor2"
pins = { A = "a3", B = "a10" }

[gates.word_high]
kind = "nor2"
pins = { A = "a11", B = "upper_any" }

[gates.word_other]
kind = "nand2"
pins = { A = "word_low", B = "word_high" }

[gates.a2_n]
kind = "inv"
pins = { A = "a2" }

[gates.word_control]
kind = "nor2"
pins = { A = "a2_n", B = "word_other" }

[gates.bit1_terms]
kind = "ao21"
pins = { A1 = "word_control", A2 = "load_enable_value", B = "word_id" }

[gates.bit1_next]
kind = "ao21"
pins = { A1 = "read_strobe", A2 = "bit1_terms", B = "prdata1_old" }
drives = ["prdata1_old"]

[gates.bit0_next]
kind = "oa21"
pins = { A1 = "read_strobe_n", A2 = "word_id_n", B = "prdata0_old" }
drives = ["prdata0_old"]

[gates.stage1_next]
kind = "nor2"
pins = { A = "load_enable.QN", B = "cross_reset" }
drives = ["enable_stage1.D"]

[gates.stage2_next]
kind = "nor2"
pins = { A = "enable_stage1.QN", B = "cross_reset" }
drives = ["enable_stage2.D"]

[gates.ports_hold_value]
kind = "inv"
pins = { A = "ready_hold_old" }

[gates.ready_hold]
kind = "nor2"
pins = { A = "ports_hold_value", B = "enable_stage2.QN" }
drives = ["ready_hold_old"]
