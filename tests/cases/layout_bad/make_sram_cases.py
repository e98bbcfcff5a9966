#!/usr/bin/env python3
"""Writes the SRAM cases of the clock check from clocks.def."""

from pathlib import Path

here = Path(__file__).resolve().parent
registers = "( ff_ram_enable CLK ) ( ff_ram_write CLK ) ( ff_ram_read CLK )"


def edit(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"clocks.def: expected '{old}' once")
    return text.replace(old, new)


def with_sram(text, gate, clock_edits):
    cells = [
        "- ff_ram_enable DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1890 ) N ;",
        "- ff_ram_write DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1890 ) N ;",
        "- ff_ram_read DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1890 ) N ;",
        "- hold0 BUFx2_ASAP7_75t_L + PLACED ( 2700 1620 ) FS ;",
        "- u_ram fakeram7_256x32 + FIXED ( 8100 1080 ) FS ;",
    ]
    enable = "- ram_enable ( ff_ram_enable QN ) ( u_ram ce_in ) + USE SIGNAL ;"
    nets = [
        enable,
        "- ram_write ( ff_ram_write QN ) ( hold0 A ) + USE SIGNAL ;",
        "- ram_write_held ( hold0 Y ) ( u_ram we_in ) + USE SIGNAL ;",
        "- ram_data ( u_ram rd_out[0] ) ( ff_ram_read D ) + USE SIGNAL ;",
        "- ram_state ( ff_ram_read QN ) ( ff_ram_enable D ) ( ff_ram_write D ) + USE SIGNAL ;",
    ]
    if gate:
        cells.append(f"- u_clock_gate {gate} + PLACED ( 4536 1890 ) N ;")
        nets[0] = enable.replace("( u_ram ce_in )", "( u_ram ce_in ) ( u_clock_gate ENA )")
        nets.append(f"- ram_clk ( u_clock_gate GCLK ) ( u_ram clk ) {registers} + USE CLOCK ;")

    text = edit(text, "DIEAREA ( 0 0 ) ( 7560 3780 ) ;", "DIEAREA ( 0 0 ) ( 17280 44280 ) ;")
    text = edit(text, "COMPONENTS 12 ;", f"COMPONENTS {12 + len(cells)} ;")
    text = edit(text, "END COMPONENTS", "".join(f"    {cell}\n" for cell in cells) + "END COMPONENTS")
    text = edit(text, "NETS 17 ;", f"NETS {17 + len(nets)} ;")
    text = edit(text, "END NETS", "".join(f"    {net}\n" for net in nets) + "END NETS")
    for old, new in clock_edits:
        text = edit(text, old, new)
    return text


clocks = (here / "clocks.def").read_text()

# Registers on the clk root buffer, the macro at the end of the buffer chain
late = with_sram(clocks, None, [
    ("( ff_res_in CLK ) ( chain_0 A )", f"( ff_res_in CLK ) ( chain_0 A ) {registers}"),
    ("( chain_3 Y ) ( ff_res_out CLK )", "( chain_3 Y ) ( ff_res_out CLK ) ( u_ram clk )"),
])
(here / "clocks_sram_late.def").write_text(late)

# An ICGx1 beside the macro clocks it and its registers
slew = with_sram(clocks, "ICGx1_ASAP7_75t_L", [
    ("( ff_res_in CLK ) ( chain_0 A )", "( ff_res_in CLK ) ( chain_0 A ) ( u_clock_gate CLK )"),
])
(here / "clocks_sram_slew.def").write_text(slew)
