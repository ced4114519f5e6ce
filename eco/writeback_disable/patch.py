# CTRL bit 2 on release 1.1's layout, in spare cells
# read by flow/eco_points.py. The register keeps the complement of the bit, since the spare scan flop has only QN,
# so QN is WRITEBACK_DISABLE itself.

from eco_points import AnyOf, Complement, Function, Port, RegisterInput, RegisterOutput


def address_zero(value):
    result = -1
    for bit in range(10):
        result &= ~value(f"u_axil.u_access.q[{bit}]")
    return result


def entry_free(entry):
    return lambda value: ~value(f"u_tracker.phase[{entry}][0]") & ~value(f"u_tracker.phase[{entry}][1]")


# start nets that the new logic reads
READS = {
    "ctrl_write": Function(lambda value: value("u_axil.access_request") & ~value("u_regs.access_ack")
                           & ~value("u_regs.unit_reset_seen") & value("u_axil.u_access.q[10]") & address_zero(value),
                           bias={"u_axil.u_access.q[": 0.07, "u_tracker.phase[": 0.8}),
    "ctrl_select": Function(address_zero, bias={"u_axil.u_access.q[": 0.07}),
    "write_bit_n": RegisterOutput("u_axil.u_w_data.q[2]", "QN"),
    "unit_reset_n": Port("rst_n"),
    "pin_free": AnyOf([entry_free(entry) for entry in range(16)], sinks="u_tags.pinned[",
                      bias={"u_tracker.phase[": 0.8}),
    "pin_free_n": Complement("pin_free"),
    "read_bit": RegisterInput("u_regs.u_rdata.q[2]", "D"),
}

# start pins that move to new nets: every load of the first net, or one register pin
MOVES = [
    ("pin_free", "pin_enabled"),
    ("read_bit", "read_bit_next"),
]

# new logic on spare cells, each pin on a start net above or on a new net
GATES = [
    ("dff", "register", {"D": "disable_d", "QN": "disable"}),
    ("nor2", "hold", {"A": "ctrl_write", "B": "disable", "Y": "hold_n"}),
    ("aoi21", "next", {"A1": "ctrl_write", "A2": "write_bit_n", "B": "hold_n", "Y": "disable_next"}),
    ("nand2", "reset", {"A": "unit_reset_n", "B": "disable_next", "Y": "disable_d"}),
    ("nor2", "pin", {"A": "pin_free_n", "B": "disable", "Y": "pin_enabled"}),
    ("aoi21", "read", {"A1": "ctrl_select", "A2": "disable", "B": "read_bit", "Y": "read_bit_next_n"}),
    ("inv", "read_out", {"A": "read_bit_next_n", "Y": "read_bit_next"}),
]

# the read-back gates sit beside the read value register, where the start net's wire ends, and the pin gate
# beside the driver of the lookup's binding path, whose slack the patch must keep
NEAR = {"read": ("read_bit", 25.0), "read_out": ("read_bit", 25.0), "pin": ("pin_free_n", 20.0)}

# the register sits beside the lookup's pin decision and joins a scan chain there
REGISTER = {"gate": "register", "near": "pin_free", "reach_um": 25.0, "rtl": "u_regs.writeback_disable"}
