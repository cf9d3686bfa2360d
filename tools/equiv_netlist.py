import re
import sys

# copy of a flat netlist with the named output ports turned into wires, for eqcheck's candidate
source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("equiv_netlist: no module header in %s" % source)
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit("equiv_netlist: %s has no port %s" % (source, " ".join(missing)))
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no single output declaration of %s" % port)
open(target, "w").write(text)
