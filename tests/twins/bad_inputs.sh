#!/bin/bash

set -u
here=$(cd "$(dirname "$0")" && pwd)
[ $# -eq 2 ] || { echo "usage: bad_inputs.sh NETLIST WORK_DIR"; exit 2; }
netlist=$2/start.v
mkdir -p "$2" && cp "$1" "$netlist" || { echo "twins cases: cannot copy $1"; exit 2; }

# BAD NETLISTS
# Each case changes one cell or connection of u_stat_b in a copy.
python3 - "$netlist" "$2" <<'EOF' || { echo "twins cases: cannot make the bad netlists"; exit 2; }
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance(name, kind=r"\w+"):
    pattern = r"\n (%s) (%s\S*) +\((.*?)\);" % (kind, re.escape(name))
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match


def pin(body, name):
    return re.search(r"\.%s\((.*?)\)(,|$)" % name, body, re.S).group(1)


def rewire(netlist, match, name, net):
    body = re.sub(r"\.%s\((.*?)\)(,|$)" % name, lambda m: f".{name}({net}){m.group(2)}", match.group(3), count=1, flags=re.S)
    return netlist[:match.start(3)] + body + netlist[match.end(3):]


def add_inverter(netlist, net):
    netlist = netlist.replace("\n wire ", "\n wire twins_bad_net;\n wire ", 1)
    return netlist.replace("\nendmodule", f"\n sg13g2_inv_1 twins_bad_inv (.A({net}), .Y(twins_bad_net));\nendmodule", 1)


def write(case, netlist):
    with open(f"{folder}/{case}.v", "w") as handle:
        handle.write(netlist)


flop = r"sg13g2_s?df\w+"
register = instance("\\u_stat_b/pin_addr[3]", flop)
write("d_inverter", add_inverter(rewire(text, register, "D", "twins_bad_net"), pin(register.group(3), "D")))

register = instance("\\u_stat_b/pin_addr[0]", flop)
d_net = pin(register.group(3), "D").strip()
gates = [m for m in re.finditer(r"\n (\w+) (\S+) +\((.*?)\);", text, re.S)
         if re.search(r"\.[XY]\(%s ?\)" % re.escape(d_net), m.group(3))]
if len(gates) != 1:
    sys.exit(f"no single driver of {d_net}")
first_input = re.findall(r"\.(\w+)\(", gates[0].group(3))
first_input = [name for name in first_input if name not in ("X", "Y")][0]
write("d_rewired", rewire(text, gates[0], first_input, "\\u_stat_b/pin_addr[1] "))

register = instance("\\u_stat_b/pin_addr[6]", flop)
write("missing", text[:register.start(2)] + "\\u_stat_b/spare_6 " + text[register.end(2):])

register = instance("\\u_stat_b/pin_addr[4]", flop)
write("clock", rewire(text, register, "CLK", "pclk"))

macro = instance("\\u_stat_b/u_macro")
nets = [net.strip() for net in pin(macro.group(3), "A_ADDR").strip("{}").split(",")]
old = nets[6] + " "
nets[6] = "twins_bad_net"
body = macro.group(3).replace(pin(macro.group(3), "A_ADDR"), "{" + ",\n    ".join(net + (" " if net.startswith("\\") else "") for net in nets) + "}", 1)
write("path_inverter", add_inverter(text[:macro.start(3)] + body + text[macro.end(3):], old))

write("truncated", text[:len(text) // 2])
EOF

# CASES
failed=0
check() {
  case=$1 expected=$2 text=$3
  shift 3
  output=$("$@" 2>&1)
  status=$?
  if [ $status -eq "$expected" ] && printf '%s\n' "$output" | grep -qF "$text"; then
    echo "twins case $case: ok (exit $status) $(printf '%s\n' "$output" | grep -F "$text" | head -1)"
  else
    echo "twins case $case: MISS, exit $status, expected $expected and '$text'"
    printf '%s\n' "$output" | grep -v "^twins: bit .*: \(proved\|both\|u_stat\)"
    failed=$((failed + 1))
  fi
}

check d_inverter 1 "bit 3 next state: differs" "$here/run.sh" "$2/d_inverter.v" "$2/d_inverter"
check d_rewired 1 "bit 0 next state: differs" "$here/run.sh" "$2/d_rewired.v" "$2/d_rewired"
check missing 1 "register u_stat_b/pin_addr[6] missing" "$here/run.sh" "$2/missing.v" "$2/missing"
check clock 1 "FAIL bit 4 clock" "$here/run.sh" "$2/clock.v" "$2/clock"
check path_inverter 1 "FAIL bit 1 macro pin: u_stat_b/u_macro A_ADDR[1] is driven by sg13g2_inv_1" \
  "$here/run.sh" "$2/path_inverter.v" "$2/path_inverter"
check truncated 1 "cannot read $2/truncated.v" "$here/run.sh" "$2/truncated.v" "$2/truncated"
check no_liberty 1 "cannot read /nonexistent/platforms" env FLOW_HOME=/nonexistent "$here/run.sh" "$netlist" "$2/no_liberty"
check missing_netlist 1 "cannot read $2/absent.v" "$here/run.sh" "$2/absent.v" "$2/absent"
check good 0 "TWINS PASS" "$here/run.sh" "$netlist" "$2/good"

[ $failed -eq 0 ] || { echo "twins cases: $failed missed"; exit 1; }
echo "twins cases: all passed"
