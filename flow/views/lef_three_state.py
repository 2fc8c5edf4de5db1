"""Marks ports of an abstract LEF as three-state outputs.

    python3 flow/views/lef_three_state.py RAW_LEF OUT_LEF PORT...

Each named PIN must be in RAW_LEF with DIRECTION OUTPUT; it becomes DIRECTION OUTPUT TRISTATE.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: lef_three_state.py RAW_LEF OUT_LEF PORT...")
    raw, out, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(raw).read()
    for port in ports:
        pattern = re.compile(r"(^\s*PIN\s+" + re.escape(port) + r"\s*\n)(.*?)(^\s*END\s+" + re.escape(port) + r"\s*$)",
                             re.M | re.S)
        blocks = pattern.findall(text)
        if len(blocks) != 1:
            sys.exit(f"lef_three_state: {len(blocks)} PIN blocks for {port} in {raw}")
        body, count = re.subn(r"^(\s*)DIRECTION\s+OUTPUT\s*;", r"\1DIRECTION OUTPUT TRISTATE ;", blocks[0][1], flags=re.M)
        if count != 1:
            sys.exit(f"lef_three_state: PIN {port} in {raw} has no DIRECTION OUTPUT")
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    with open(out, "w") as stream:
        stream.write(text)
    print(f"lef_three_state: {len(ports)} port(s) marked OUTPUT TRISTATE in {out}: {' '.join(ports)}")


if __name__ == "__main__":
    main()
