import re
import sys

# A copy of a flat netlist without some of its ports: each goes from the module's port list,
# and its declaration becomes a wire, so that its drivers stay connected.
source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(";")
header = text[:header_end]
for port in ports:
    pattern = re.compile(r"\s*,?\s*\b" + re.escape(port) + r"\b(?=\s*[,)])")
    header, count = pattern.subn("", header, count=1)
    if not count:
        sys.exit(f"remove_ports: no port {port} in {source}")
header = re.sub(r"\(\s*,", "(", header)
body = text[header_end:]
for port in ports:
    body, count = re.subn(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"remove_ports: no declaration of {port} in {source}")
open(target, "w").write(header + body)
