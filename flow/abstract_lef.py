"""Finish the block's LEF abstract: header line and met5 straps as obstructions."""
import argparse
import re
import sys


def strap_rects(path, dbu):
    rects = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                continue
            corners = [int(value) / dbu for value in fields[1:]]
            rects.append(corners)
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("straps")
    parser.add_argument("output")
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    with open(args.abstract) as file:
        lines = file.read().splitlines()
    if lines and re.match(r"#\s*generated-by", lines[0]):
        lines = lines[1:]

    units = next((line for line in lines if "DATABASE MICRONS" in line), None)
    if units is None:
        sys.exit("abstract_lef: no DATABASE MICRONS in the abstract")
    dbu = int(re.search(r"DATABASE MICRONS\s+(\d+)", units).group(1))
    straps = strap_rects(args.straps, dbu)
    if not straps:
        sys.exit("abstract_lef: no met5 straps listed")

    # The obstruction block: LAYER met5 followed by its rectangles
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == "LAYER met5 ;" and index > 0
                  and any(previous.strip() == "OBS" for previous in lines[:index])), None)
    if start is None:
        sys.exit("abstract_lef: no met5 obstruction in the abstract")
    end = start + 1
    while end < len(lines) and lines[end].strip().startswith("RECT"):
        end += 1
    indent = lines[start + 1][:len(lines[start + 1]) - len(lines[start + 1].lstrip())]
    strap_lines = [f"{indent}RECT  {' '.join(number(value) for value in rect)} ;" for rect in straps]

    finished = [args.header] + lines[:start + 1] + strap_lines + lines[end:]
    with open(args.output, "w") as file:
        file.write("\n".join(finished) + "\n")
    print(f"abstract_lef: {len(straps)} met5 straps blocked in {args.output}")


if __name__ == "__main__":
    main()
