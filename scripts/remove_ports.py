# ----------------------------------------------------------------------
# remove_ports.py
# Copy of a flat netlist without some output ports
# ----------------------------------------------------------------------
# python3 scripts/remove_ports.py INPUT OUTPUT TOP PORT..
# Each port leaves the header of TOP and stays behind as a wire, so the
# cells that drive it remain and are left unread.

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_ports.py INPUT OUTPUT TOP PORT..")
source, target, top = sys.argv[1:4]
ports = sys.argv[4:]

with open(source) as file:
    text = file.read()

# Module header
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"remove_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
body_start = header.end()
body_end = text.find("endmodule", body_start)
if body_end < 0:
    sys.exit(f"remove_ports: module {top} in {source} has no end")
body = text[body_start:body_end]

for port in ports:
    if port not in names:
        sys.exit(f"remove_ports: {top} has no port {port}")
    names.remove(port)

    # Declaration
    declaration = re.compile(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
    matches = declaration.findall(body)
    if len(matches) != 1:
        sys.exit(f"remove_ports: {port} is not declared once as an output of {top}")
    wire = re.search(r"\bwire\b\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", body)
    replacement = "" if wire else r"wire\1" + port + ";"
    body = declaration.sub(replacement, body, count=1)

with open(target, "w") as file:
    file.write(text[:header.start(1)] + ", ".join(names) + text[header.end(1):body_start] + body + text[body_end:])
print(f"remove_ports: {', '.join(ports)} removed from {top}, written to {target}")
