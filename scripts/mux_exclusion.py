#!/usr/bin/env python3
"""Proves that the core mux never enables both line clocks at once."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


# PROPERTY
# The clocks, mode_half, core_rst_n and both clears are free inputs, and every
# flop of the two chains starts at zero. Scan mode bypasses the chains.
def property_text(chain_flops):
    start = " && ".join(f"!{name}" for name in chain_flops)
    return f"""
  // EXCLUSION PROPERTY
  reg formal_started = 1'b0;
  always @($global_clock) formal_started <= 1'b1;
  always @(*) begin
    if (!formal_started) assume ({start});
    assume (!scan_mode);
    assert (!(ln6_enable && ln3_enable));
  end
"""


def formal_copy(rtl_text):
    chain_flops = sorted(set(re.findall(r"\blogic\s+((?:ln6|ln3)_(?:stage\d|enable))\s*;", rtl_text)))
    if "ln6_enable" not in chain_flops or "ln3_enable" not in chain_flops:
        raise Failure("no ln6_enable and ln3_enable flops declared in the mux")
    end = rtl_text.rfind("endmodule")
    if end < 0:
        raise Failure("the mux has no endmodule")
    return rtl_text[:end] + property_text(chain_flops) + rtl_text[end:], chain_flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-mux", default=os.path.join(ROOT, "rtl", "clk_core_mux.sv"))
    parser.add_argument("--cells", default=os.path.join(ROOT, "models", "asap7_cells.sv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not shutil.which("sby"):
            raise Failure("sby is not on PATH")
        with open(args.rtl_mux) as handle:
            text, chain_flops = formal_copy(handle.read())
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "clk_core_mux_formal.sv"), "w") as handle:
            handle.write(text)
        sby = f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal -sv asap7_cells.sv
read -formal -sv clk_core_mux_formal.sv
prep -top clk_core_mux

[files]
{os.path.abspath(args.cells)}
{os.path.abspath(os.path.join(args.out, "clk_core_mux_formal.sv"))}
"""
        with open(os.path.join(args.out, "exclusion.sby"), "w") as handle:
            handle.write(sby)
        run = subprocess.run(["sby", "-f", "exclusion.sby"], cwd=args.out, capture_output=True, text=True,
                             timeout=600)
        with open(os.path.join(args.out, "exclusion.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        status_file = os.path.join(args.out, "exclusion", "status")
        if not os.path.exists(status_file):
            raise Failure(f"sby wrote no status (exit {run.returncode}), see {args.out}/exclusion.log")
        with open(status_file) as handle:
            status = handle.read().split()
        if not status:
            raise Failure(f"empty status, see {args.out}/exclusion.log")
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"MUX_EXCLUSION ERROR {error}")
        sys.exit(2)

    print(f"MUX_EXCLUSION chain flops {' '.join(chain_flops)}")
    if status[0] == "PASS":
        print("MUX_EXCLUSION PASS ln6_enable and ln3_enable are never high together")
        return
    print(f"MUX_EXCLUSION FAIL sby status {' '.join(status)}, see {args.out}/exclusion.log")
    sys.exit(1)


if __name__ == "__main__":
    main()
