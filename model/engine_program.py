import math

from model.func_unit import TURN_FRAC_BITS, TRIG_FRAC_BITS, RECIPROCAL_FRAC_BITS

WORD_BITS = 24

# state formats (fraction bits)
X_FRAC_BITS = 4
OMEGA_FRAC_BITS = 21
GAMMA_FRAC_BITS = 28

# covariance formats by entry kind: x is I or Q, w is omega, g is gamma
COVARIANCE_FRAC_BITS = {
    "xx": 0,
    "xw": 13,
    "xg": 17,
    "ww": 27,
    "wg": 31,
    "gg": 35,
}

# gain formats by state row
GAIN_FRAC_BITS = {"x": 16, "w": 29, "g": 33}

LINK_FRAC_BITS = 16
INVERSE_TWO_PI_FRAC_BITS = 24

# the gamma column of the Jacobian is kept coarser than x so that its products
# line up with those of the omega column
JACOBIAN_GAMMA_FRAC_BITS = X_FRAC_BITS + COVARIANCE_FRAC_BITS["xw"] - COVARIANCE_FRAC_BITS["xg"]

STATE_NAMES = ["xi", "xq", "omega", "gamma",
               "p00", "p01", "p02", "p03", "p11", "p12", "p13", "p22", "p23", "p33"]
NOISE_NAMES = ["qi", "qq", "qw", "qg", "rii", "riq", "rqq", "p0i", "p0q", "p0w", "p0g"]
KIND = "xxwg"


def covariance_kind(i, j):
    a, b = sorted((KIND[i], KIND[j]), key="xwg".index)
    return a + b


class Op:
    """One accumulate-and-round: the exact sum of signed products, plus an
    optional added term at the output's binary point, shifted right by
    shift (plus the value of exponent when given) with round half up, then
    saturated to 24 bits."""

    def __init__(self, dest, terms, shift, add=None, add_sign=1, exponent=None):
        self.dest = dest
        self.terms = terms
        self.shift = shift
        self.add = add
        self.add_sign = add_sign
        self.exponent = exponent

    def sources(self):
        names = [name for a, b, _ in self.terms for name in (a, b)]
        if self.add:
            names.append(self.add)
        if self.exponent:
            names.append(self.exponent)
        return names

    def __repr__(self):
        terms = " ".join("%s%s*%s" % ("-" if s < 0 else "+", a, b) for a, b, s in self.terms)
        add = " %s%s" % ("-" if self.add_sign < 0 else "+", self.add) if self.add else ""
        exponent = "+" + self.exponent if self.exponent else ""
        return "%s = (%s) >> %d%s%s" % (self.dest, terms, self.shift, exponent, add)


class FuncOp:
    """A request to the function unit: sincos gives (cos, sin), reciprocal
    gives (mantissa, exponent)."""

    def __init__(self, kind, source, dests):
        self.kind = kind
        self.source = source
        self.dests = dests

    def sources(self):
        return [self.source]

    def __repr__(self):
        return "%s, %s = %s(%s)" % (self.dests[0], self.dests[1], self.kind, self.source)


class Program:
    def __init__(self):
        self.formats = {}
        self.constants = {}
        self.ops = []
        self.loads = []

    def load(self, name, frac, source):
        self.formats[name] = frac
        self.loads.append((name, source))

    def constant(self, name, value, frac):
        self.formats[name] = frac
        self.constants[name] = value

    def mac(self, dest, frac, terms, add=None, add_sign=1, reciprocal=None):
        """terms: (a, b) or (a, b, sign); reciprocal: (mantissa, exponent, divisor frac)."""
        terms = [t if len(t) == 3 else (t[0], t[1], 1) for t in terms]
        weights = set()
        for a, b, _ in terms:
            weight = self.formats[a] + self.formats[b]
            if reciprocal and reciprocal[0] in (a, b):
                weight -= reciprocal[2]
            weights.add(weight)
        assert len(weights) == 1, (dest, weights)
        shift = weights.pop() - frac
        assert shift >= 0, (dest, shift)
        if add:
            assert self.formats[add] == frac, (dest, add)
        self.formats[dest] = frac
        exponent = reciprocal[1] if reciprocal else None
        self.ops.append(Op(dest, terms, shift, add, add_sign, exponent))

    def func(self, kind, source, dests, fracs):
        for name, frac in zip(dests, fracs):
            self.formats[name] = frac
        self.ops.append(FuncOp(kind, source, dests))


def build():
    program = Program()
    f = COVARIANCE_FRAC_BITS
    gain = GAIN_FRAC_BITS

    # loads
    for i, name in enumerate(STATE_NAMES):
        if i == 0 or i == 1:
            frac = X_FRAC_BITS
        elif i == 2:
            frac = OMEGA_FRAC_BITS
        elif i == 3:
            frac = GAMMA_FRAC_BITS
        else:
            a, b = pair(i - 4)
            frac = f[covariance_kind(a, b)]
        program.load(name, frac, ("state", i))
    for i, name in enumerate(NOISE_NAMES):
        kind = covariance_kind(*[(0, 0), (1, 1), (2, 2), (3, 3), (0, 0), (0, 1), (1, 1),
                                 (0, 0), (1, 1), (2, 2), (3, 3)][i])
        program.load(name, f[kind], ("noise", i))
    program.load("zi", 0, ("measurement", 0))
    program.load("zq", 0, ("measurement", 1))

    program.constant("one", 1, 0)
    program.constant("x_one", 1 << X_FRAC_BITS, X_FRAC_BITS)
    program.constant("inverse_two_pi",
                     int(round((1 << INVERSE_TWO_PI_FRAC_BITS) / (2 * math.pi))),
                     INVERSE_TWO_PI_FRAC_BITS)

    # rotation and growth
    program.mac("theta", TURN_FRAC_BITS, [("omega", "inverse_two_pi")])
    program.func("sincos", "theta", ("cos", "sin"), (TRIG_FRAC_BITS, TRIG_FRAC_BITS))
    program.mac("rot_c", TRIG_FRAC_BITS, [("gamma", "cos")], add="cos")
    program.mac("rot_s", TRIG_FRAC_BITS, [("gamma", "sin")], add="sin")
    program.mac("ui", JACOBIAN_GAMMA_FRAC_BITS, [("cos", "xi"), ("sin", "xq", -1)])
    program.mac("uq", JACOBIAN_GAMMA_FRAC_BITS, [("sin", "xi"), ("cos", "xq")])
    program.mac("xpi", X_FRAC_BITS, [("rot_c", "xi"), ("rot_s", "xq", -1)])
    program.mac("xpq", X_FRAC_BITS, [("rot_s", "xi"), ("rot_c", "xq")])

    # F P: x rows of the product, in two halves each
    rot = {"i": [("rot_c", 1), ("rot_s", -1)], "q": [("rot_s", 1), ("rot_c", 1)]}
    jac_w = {"i": ("xpq", -1), "q": ("xpi", 1)}
    jac_g = {"i": ("ui", 1), "q": ("uq", 1)}
    p_name = {(0, 0): "p00", (0, 1): "p01", (0, 2): "p02", (0, 3): "p03", (1, 1): "p11",
              (1, 2): "p12", (1, 3): "p13", (2, 2): "p22", (2, 3): "p23", (3, 3): "p33"}

    def p(a, b):
        return p_name[(min(a, b), max(a, b))]

    index = {"i": 0, "q": 1}
    for row in "iq":
        for col, k in (("i", 0), ("q", 1), ("w", 2), ("g", 3)):
            kind = covariance_kind(0, k)
            part = "fpj_%s%s" % (row, col)
            program.mac(part, f[kind], [(jac_w[row][0], p(2, k), jac_w[row][1]),
                                         (jac_g[row][0], p(3, k), jac_g[row][1])])
            program.mac("fp_%s%s" % (row, col), f[kind],
                        [(rot[row][0][0], p(0, k), rot[row][0][1]),
                         (rot[row][1][0], p(1, k), rot[row][1][1])], add=part)

    # predicted covariance: x block from (F P) F^T, omega and gamma block plus Q
    noise_x = {"i": "qi", "q": "qq"}
    for row, col in (("i", "i"), ("i", "q"), ("q", "q")):
        part = "fpfj_%s%s" % (row, col)
        program.mac(part, f["xx"], [("fp_%sw" % row, jac_w[col][0], jac_w[col][1]),
                                     ("fp_%sg" % row, jac_g[col][0], jac_g[col][1])],
                    add=noise_x[row] if row == col else None)
        program.mac("pp_%s%s" % (row, col), f["xx"],
                    [("fp_%si" % row, rot[col][0][0], rot[col][0][1]),
                     ("fp_%sq" % row, rot[col][1][0], rot[col][1][1])], add=part)
    program.mac("pp_ww", f["ww"], [("p22", "one")], add="qw")
    program.mac("pp_gg", f["gg"], [("p33", "one")], add="qg")

    # predicted covariance by index; the x-by-parameter block is F P's own
    predicted = {(0, 0): "pp_ii", (0, 1): "pp_iq", (1, 1): "pp_qq",
                 (0, 2): "fp_iw", (0, 3): "fp_ig", (1, 2): "fp_qw", (1, 3): "fp_qg",
                 (2, 2): "pp_ww", (2, 3): "p23", (3, 3): "pp_gg"}

    def pp(a, b):
        return predicted[(min(a, b), max(a, b))]

    # innovation covariance, factored as S = L D L^T
    program.mac("s00", f["xx"], [("pp_ii", "one")], add="rii")
    program.mac("s01", f["xx"], [("pp_iq", "one")], add="riq")
    program.mac("s11", f["xx"], [("pp_qq", "one")], add="rqq")
    program.func("reciprocal", "s00", ("ra", "ra_exp"), (RECIPROCAL_FRAC_BITS, 0))
    program.mac("link", LINK_FRAC_BITS, [("s01", "ra")], reciprocal=("ra", "ra_exp", f["xx"]))
    program.mac("d11", f["xx"], [("link", "s01", -1)], add="s11")
    program.func("reciprocal", "d11", ("rd", "rd_exp"), (RECIPROCAL_FRAC_BITS, 0))

    # innovation, with its second component decorrelated from the first
    program.mac("yi", X_FRAC_BITS, [("zi", "x_one")], add="xpi", add_sign=-1)
    program.mac("yq", X_FRAC_BITS, [("zq", "x_one")], add="xpq", add_sign=-1)
    program.mac("yr", X_FRAC_BITS, [("link", "yi", -1)], add="yq")

    # gains on the two decorrelated components
    rows = "xxwg"
    for i in range(4):
        program.mac("h%d" % i, f[covariance_kind(i, 0)], [("link", pp(i, 0), -1)], add=pp(i, 1))
    for i in range(4):
        program.mac("ga%d" % i, gain[rows[i]], [(pp(i, 0), "ra")],
                    reciprocal=("ra", "ra_exp", f["xx"]))
    for i in range(4):
        program.mac("gd%d" % i, gain[rows[i]], [("h%d" % i, "rd")],
                    reciprocal=("rd", "rd_exp", f["xx"]))

    # state update
    prior = ["xpi", "xpq", "omega", "gamma"]
    for i in range(4):
        program.mac("new_" + STATE_NAMES[i], program.formats[prior[i]],
                    [("ga%d" % i, "yi"), ("gd%d" % i, "yr")], add=prior[i])

    # covariance update, P = P' - ga T0^T - gd h^T
    for n in range(10):
        a, b = pair(n)
        program.mac("new_" + STATE_NAMES[4 + n], f[covariance_kind(a, b)],
                    [("ga%d" % a, pp(b, 0), -1), ("gd%d" % a, "h%d" % b, -1)], add=pp(a, b))

    program.outputs = ["new_" + name for name in STATE_NAMES]
    return program


def pair(n):
    return [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)][n]


PROGRAM = build()
