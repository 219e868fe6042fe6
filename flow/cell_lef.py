# Cell LEF with the set-flop contacts that the kit's LEF leaves out

import re
import sys

source, target = sys.argv[1:3]

# The scan flops with set carry an mcon on the li1 port of SET_B beside
# their met1 strap, which the kit's LEF does not list. The router dropped
# its own contact 0.125 um from it, and the two merged into one cut longer
# than the 0.17 um that the DRC deck allows (ct.1_b, run r36). Listed, the
# contact is one the router can land on.
CELLS = ["sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4"]
PORT = "      LAYER li1 ;\n        RECT 6.640000 1.445000 7.065000 1.765000 ;\n"
CONTACT = "      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"

text = open(source).read()
for cell in CELLS:
    match = re.search(r"MACRO %s\n.*?END %s\n" % (cell, cell), text, re.S)
    if not match:
        sys.exit(f"cell lef: no {cell} in {source}")
    macro = match.group(0)
    pin = re.search(r"  PIN SET_B\n.*?  END SET_B\n", macro, re.S)
    if not pin or pin.group(0).count(PORT) != 1:
        sys.exit(f"cell lef: the SET_B port of {cell} is not the one expected")
    fixed = pin.group(0).replace(PORT, PORT + CONTACT)
    text = text.replace(macro, macro.replace(pin.group(0), fixed))

with open(target, "w") as file:
    file.write(text)
print(f"cell lef: SET_B contact added to {len(CELLS)} cells in {target}")
