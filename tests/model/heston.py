"""Semi-closed-form Heston call price, the reference of the statistical check."""

import cmath
import math


def characteristic(u, s0, v0, kappa, theta, xi, rho, r, maturity):
    """E[exp(i u ln S_T)] in the rotation-free form."""
    iu = 1j * u
    beta = kappa - rho * xi * iu
    d = cmath.sqrt(beta * beta + xi * xi * (iu + u * u))
    g = (beta - d) / (beta + d)
    decay = cmath.exp(-d * maturity)
    c = (iu * (math.log(s0) + r * maturity)
         + kappa * theta / (xi * xi)
         * ((beta - d) * maturity - 2 * cmath.log((1 - g * decay) / (1 - g))))
    d_term = (beta - d) / (xi * xi) * (1 - decay) / (1 - g * decay)
    return cmath.exp(c + d_term * v0)


def call_price(s0, strike, v0, kappa, theta, xi, rho, r, maturity,
               upper=200.0, intervals=20000):
    """C = S0 P1 - K exp(-rT) P2, both probabilities by the midpoint rule."""
    args = (s0, v0, kappa, theta, xi, rho, r, maturity)
    forward = characteristic(-1j, *args)
    log_strike = math.log(strike)
    width = upper / intervals
    p1 = p2 = 0.0
    for k in range(intervals):
        u = (k + 0.5) * width
        kernel = cmath.exp(-1j * u * log_strike) / (1j * u)
        p1 += (kernel * characteristic(u - 1j, *args) / forward).real
        p2 += (kernel * characteristic(u, *args)).real
    p1 = 0.5 + p1 * width / math.pi
    p2 = 0.5 + p2 * width / math.pi
    return s0 * p1 - strike * math.exp(-r * maturity) * p2
