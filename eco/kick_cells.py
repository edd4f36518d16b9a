#!/usr/bin/env python3
"""Stage A cone of the kick adder, built from kit cells"""

import argparse
import sys

XOR = "sky130_fd_sc_hd__xor2_2"
AND = "sky130_fd_sc_hd__and2_2"
AO21 = "sky130_fd_sc_hd__a21o_2"


class Cone:
    def __init__(self, stage):
        self.stage = stage
        self.cells = []
        self.nets = 0

    def net(self):
        self.nets += 1
        return f"u_limiter.kick_{self.stage}_n{self.nets}"

    def add(self, master, out, **inputs):
        pins = " ".join(f"{pin} {net}" for pin, net in sorted(inputs.items()))
        name = f"u_limiter.kick_{self.stage}_{len(self.cells)}"
        self.cells.append(f"{master} {name} {pins} X {out}")
        return out

    def write(self, path):
        with open(path, "w") as listing:
            for line in self.cells:
                print(line, file=listing)
        print(f"kick_cells: {len(self.cells)} cells in the stage {self.stage.upper()} cone, written to {path}")


# Stage A: half sums, and the generate and propagate of each bit pair
# The kick is sign-extended from bit 15. Every end is two gates after the selected product.
def stage_a():
    cone = Cone("a")
    product = [f"@prod_sel[{bit}]" for bit in range(18)]
    kick = [f"@f_q[{min(bit, 15)}]" for bit in range(18)]
    half_sum = [cone.add(XOR, f"@sel_d[{bit}]", A=product[bit], B=kick[bit]) for bit in range(18)]
    half_carry = []
    for bit in range(17):
        out = "@generate_d[0]" if bit == 0 else cone.net()
        half_carry.append(cone.add(AND, out, A=product[bit], B=kick[bit]))
    for bit in range(1, 17):
        cone.add(AO21, f"@generate_d[{bit}]", A1=half_sum[bit], A2=half_carry[bit - 1], B1=half_carry[bit])
    for bit in range(2, 17):
        cone.add(AND, f"@propagate_d[{bit}]", A=half_sum[bit], B=half_sum[bit - 1])
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="cell list for the layout patch")
    arguments = parser.parse_args()
    stage_a().write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
