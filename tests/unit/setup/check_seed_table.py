#!/usr/bin/env python3
# ============================================================================
# check_seed_table.py
# Seed ROMs against the model and their generator
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rast_model import seed_table  # noqa: E402

ROM = ROOT / "rtl" / "rast_rsqrt_seed.sv"
RECIPROCAL_ROM = ROOT / "rtl" / "rast_setup_reciprocal_seed.sv"
GENERATOR = ROOT / "scripts" / "gen_rsqrt_seed.py"
ENTRY = re.compile(r"7'd(\d+):\s+seed = \{25'd(\d+)\s*, 25'd(\d+)\s*\};")


def main():
    errors = []
    text = ROM.read_text(encoding="ascii")

    entries = {int(i): (int(a), int(b)) for i, a, b in ENTRY.findall(text)}
    if sorted(entries) != list(range(128)):
        errors.append(f"ROM holds {len(entries)} distinct entries, expected 128")
    for index, (a, b) in enumerate(seed_table()):
        if entries.get(index) != (a, b):
            errors.append(f"entry {index}: ROM {entries.get(index)}, model {(a, b)}")

    for table, rom in (("rsqrt", ROM), ("reciprocal", RECIPROCAL_ROM)):
        generated = subprocess.run([sys.executable, str(GENERATOR), "--table", table, "-o", "-"],
                                   check=True, capture_output=True, text=True).stdout
        if generated != rom.read_text(encoding="ascii"):
            errors.append(f"rtl/{rom.name} differs from the generator output")

    for error in errors[:10]:
        print("ERROR:", error)
    print(f"{len(entries)} seed entries checked")
    print("PASS" if not errors else f"FAIL: {len(errors)} errors")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
