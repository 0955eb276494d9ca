"""Frozen pin order of intra_trial"""

import re

# West edge on M4, north to south. Bit 0 of a bus is northmost.
WEST_LAYER = "M4"
WEST = [
    ["cmd_valid", "cmd_ready", "cmd_data[31:0]"],
    ["res_valid", "res_ready", "res_data[87:0]"],
    ["prd_valid", "prd_ready", "prd_data[79:0]"],
    ["rec_valid", "rec_ready", "rec_data[79:0]", "rec_last", "rec_kind[1:0]", "rec_tag[3:0]"],
    ["lvl_valid", "lvl_data[63:0]", "lvl_pos[9:0]", "lvl_last", "lvl_none", "lvl_tag[3:0]", "lvl_credit"],
]

# South edge on M5, west to east. Bit 0 of a bus is westmost.
SOUTH_LAYER = "M5"
SOUTH = [
    ["clk", "aclk", "rst_n", "aresetn"],
    ["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr[11:0]", "s_axi_awprot[2:0]",
     "s_axi_wvalid", "s_axi_wready", "s_axi_wdata[31:0]", "s_axi_wstrb[3:0]",
     "s_axi_bvalid", "s_axi_bready", "s_axi_bresp[1:0]",
     "s_axi_arvalid", "s_axi_arready", "s_axi_araddr[11:0]", "s_axi_arprot[2:0]",
     "s_axi_rvalid", "s_axi_rready", "s_axi_rdata[31:0]", "s_axi_rresp[1:0]"],
    ["scan_en", "scan_in[7:0]", "scan_out[7:0]"],
]


def expand(entry):
    """Expand 'name[high:low]' into bit names, bit 0 first."""
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
    if not match:
        return [entry]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


def groups(edge):
    """Bit names of each group of an edge, in order along it."""
    return [[bit for entry in group for bit in expand(entry)] for group in edge]


def edges():
    return {"west": (WEST_LAYER, groups(WEST)), "south": (SOUTH_LAYER, groups(SOUTH))}
