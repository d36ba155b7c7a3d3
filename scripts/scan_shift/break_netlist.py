import re
import sys

# usage: break_netlist.py IN OUT si|se|se_high INDEX
# si: the scan input of the INDEX-th scan flop left open; se, se_high: its scan enable tied low or high
source, target, pin, index = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
with open(source) as netlist:
    text = netlist.read()

flops = [flop for flop in re.finditer(r"^ SDFH\S+ (\\\S+|\S+) +\((.*?)\);", text, flags=re.M | re.S)
         if not flop.group(1).startswith("spare_x")]
if index >= len(flops):
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[index]
connection = re.compile(r"\.%s\([^)]*\)" % pin.split("_")[0].upper())
pins = flop.group(2)
if not connection.search(pins):
    sys.exit(f"no {pin.split('_')[0].upper()} on {flop.group(1)}")
replacement = {"si": ".SI()", "se": ".SE(1'b0)", "se_high": ".SE(1'b1)"}[pin]
pins = connection.sub(replacement, pins, count=1)
text = text[:flop.start(2)] + pins + text[flop.end(2):]
with open(target, "w") as netlist:
    netlist.write(text)
print(f"{flop.group(1)}: {replacement}")
