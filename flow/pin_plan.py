# Port order by edge, shared by the floorplan and the floorplan check


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]


# Listed from the top of the edge downwards; None leaves a gap between interfaces.
WEST = (bus("pb_ntf_valid", 1) + bus("pb_ntf_ready", 1) + bus("pb_ntf_ptr", 24) + bus("pb_ntf_len", 14)
        + bus("pb_ntf_group", 10) + [None] + bus("pb_rel_valid", 1) + bus("pb_rel_ready", 1)
        + bus("pb_rel_ptr", 24))
EAST = (bus("eg_act_valid", 1) + bus("eg_act_interface", 8) + [None] + bus("eg_req_valid", 1)
        + bus("eg_req_ready", 1) + bus("eg_req_interface", 8) + [None] + bus("eg_rsp_valid", 1)
        + bus("eg_rsp_interface", 8) + bus("eg_rsp_ptr", 24) + bus("eg_rsp_len", 14)
        + bus("eg_rsp_last", 1) + bus("eg_rsp_empty", 1) + [None] + bus("eg_reset", 1))

# West to east, in declaration order; revision B keeps this order.
NORTH = (bus("s_axi_awvalid", 1) + bus("s_axi_awready", 1) + bus("s_axi_awaddr", 16)
         + bus("s_axi_wvalid", 1) + bus("s_axi_wready", 1) + bus("s_axi_wdata", 32) + bus("s_axi_wstrb", 4)
         + bus("s_axi_bvalid", 1) + bus("s_axi_bready", 1) + bus("s_axi_bresp", 2)
         + bus("s_axi_arvalid", 1) + bus("s_axi_arready", 1) + bus("s_axi_araddr", 16)
         + bus("s_axi_rvalid", 1) + bus("s_axi_rready", 1) + bus("s_axi_rdata", 32) + bus("s_axi_rresp", 2))

# West to east around the clock pin.
CONTROL = ["rst_axi_n", "clk_axi_en", "clk", "rst_n", "scan_en"]
SCAN_CHAINS = 8

# Minimum distance of west and east pins below the north edge, the revision-B cut.
REVISION_B_CUT = 16.0


def side_of(port):
    if port.startswith("pb_"):
        return "west"
    if port.startswith("eg_"):
        return "east"
    if port.startswith("s_axi_"):
        return "north"
    return "south"
