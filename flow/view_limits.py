# ============================================================================
# view_limits.py : slew and load limits on a partition view's pins
# ============================================================================

import gzip
import re
import sys

view_path, ports_path, *library_paths = sys.argv[1:]

# ----------------------------------------------------------------------------
# Kit limits by cell and pin
# ----------------------------------------------------------------------------
# A pin without its own max_transition takes its library's default. A
# macro's library counts too, since a port may drive an SRAM pin.
limits = {}
cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w.\[\]]+)\"?\s*\)")
value_pattern = re.compile(r"^\s*(default_max_transition|max_transition|max_capacitance)\s*:\s*([0-9.eE+-]+)")
for path in library_paths:
    opener = gzip.open if path.endswith(".gz") else open
    default_transition = None
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = pin_pattern.match(line)
            if match and cell:
                pin = match.group(1)
                limits.setdefault((cell, pin), {"default_max_transition": default_transition})
                continue
            match = value_pattern.match(line)
            if match:
                key, value = match.group(1), float(match.group(2))
                if key == "default_max_transition" and cell is None:
                    default_transition = value
                elif pin is not None:
                    limits[(cell, pin)][key] = value


def limit(cell, pin, key):
    entry = limits.get((cell, pin))
    if entry is None:
        raise SystemExit(f"view_limits: no kit pin {cell}/{pin}")
    if key == "max_transition":
        value = entry.get("max_transition", entry["default_max_transition"])
    else:
        value = entry.get(key)
    return value


# ----------------------------------------------------------------------------
# Limit of each port
# ----------------------------------------------------------------------------
# An input takes the tightest transition limit among the cell pins that it
# drives. An output takes its driver's load limit less the load that the
# partition itself hangs on the net.
port_limits = {}
with open(ports_path) as handle:
    for line in handle:
        name, direction, total, drivers, loads = line.rstrip("\n").split("\t")
        if direction == "input":
            values = [limit(*pin.split("/"), "max_transition") for pin in loads.split() if "/" in pin]
            values = [value for value in values if value is not None]
            if values:
                port_limits[name] = ("max_transition", min(values))
        elif direction == "output":
            values = [limit(*pin.split("/"), "max_capacitance") for pin in drivers.split() if "/" in pin]
            values = [value for value in values if value is not None]
            if values:
                margin = min(values) - float(total)
                if margin <= 0:
                    raise SystemExit(f"view_limits: output {name} is loaded past its driver's limit inside the partition")
                port_limits[name] = ("max_capacitance", margin)

# ----------------------------------------------------------------------------
# Patched view
# ----------------------------------------------------------------------------
text = open(view_path).read()
# A bus takes the tightest limit of its bits.
group_limits = dict(port_limits)
for name, (key, value) in port_limits.items():
    if "[" in name:
        base = name.split("[")[0]
        old = group_limits.get(base)
        group_limits[base] = (key, value if old is None else min(old[1], value))
group_pattern = re.compile(r"(\n(\s*)(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{)")
patched = 0
seen = set()
out = []
position = 0
for match in group_pattern.finditer(text):
    name = match.group(4)
    if name not in group_limits:
        continue
    seen.add(name)
    key, value = group_limits[name]
    out.append(text[position:match.end()])
    out.append(f"\n{match.group(2)}  {key} : {value:.2f};")
    position = match.end()
    patched += 1
out.append(text[position:])
missing = sorted(name for name in port_limits if name not in seen and name.split("[")[0] not in seen)
if missing:
    raise SystemExit(f"view_limits: {len(missing)} ports not in the view, first {missing[0]}")
open(view_path, "w").write("".join(out))
transitions = [value for key, value in port_limits.values() if key == "max_transition"]
loads = [value for key, value in port_limits.values() if key == "max_capacitance"]
print(f"view_limits: {patched} pins of {view_path}: {len(transitions)} inputs with max_transition "
      f"{min(transitions, default=0):.0f} to {max(transitions, default=0):.0f}, {len(loads)} outputs with max_capacitance "
      f"{min(loads, default=0):.1f} to {max(loads, default=0):.1f}")
