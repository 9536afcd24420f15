#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)
DELAYED = re.compile(r"\bwire\s+([^;]*\bdelayed_\w+[^;]*);")


def cell_body(body, output_delay):
    # the timing checks drive the delayed_ copies of the pins; without them
    # each copy is the pin itself
    body = SPECIFY.sub("", body)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", body, flags=re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    aliases = []
    for declaration in DELAYED.findall(body):
        for name in re.findall(r"\bdelayed_(\w+)", declaration):
            if name in inputs:
                aliases.append(f"\tassign delayed_{name} = {name};\n")
    body = body.rstrip() + "\n" + "".join(aliases)

    # a register's output moves a little after the edge, so that a clock that
    # reaches the next register through more buffers still takes the old value
    if "altos_dff" in body or "altos_latch" in body:
        body = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({output_delay}) (", body, flags=re.M)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--output-delay", default="0.01", help="register clock-to-output in ns")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    primitives = {}
    cells = {}
    for source in SOURCES:
        path = kit / source
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            cells.setdefault(match.group(1), match.group(2))
    if not cells or "altos_dff" not in primitives:
        sys.exit(f"cell_models: no cells found under {kit}")

    lines = ["`timescale 1ns/1ps\n\n"]
    lines += [text + "\n\n" for text in primitives.values()]
    for name, body in sorted(cells.items()):
        body = cell_body(body, args.output_delay)
        for threshold in THRESHOLDS:
            lines.append(f"module {name}_ASAP7_75t_{threshold}{body}endmodule\n\n")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines))
    print(f"cell_models: {len(cells)} cells at {len(THRESHOLDS)} thresholds into {output}")


if __name__ == "__main__":
    main()
