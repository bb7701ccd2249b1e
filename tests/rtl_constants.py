# =============================================================================
# rtl_constants.py -- constants read from the RTL that built a netlist
# =============================================================================

import re
from pathlib import Path


def idcode(rtl_dir):
    """IDCODE of the TAP in rtl_dir, as eight hexadecimal digits."""
    path = Path(rtl_dir) / "vdiv_tap.v"
    if not path.is_file():
        raise SystemExit(f"rtl_constants: {path} does not exist")
    found = re.findall(r"localparam\s+\[31:0\]\s+IDCODE_VALUE\s*=\s*32'h([0-9a-fA-F_]+)\s*;", path.read_text())
    if len(found) != 1:
        raise SystemExit(f"rtl_constants: {path} holds {len(found)} IDCODE_VALUE definitions, expected 1")
    value = found[0].replace("_", "").lower()
    if len(value) != 8:
        raise SystemExit(f"rtl_constants: IDCODE_VALUE in {path} is not 32 bits: {found[0]}")
    return value
