"""Full-truncation Euler step of variance and log-price with the vega tangents."""

from collections import namedtuple

from .fp32 import GT, ONE, UN, fp_add, fp_cmp, fp_mul, fp_sub
from .functions import halve, rsqrt

Params = namedtuple("Params", "v0 x0 kdt theta xi rdt hdt rho rhoc K B")
State = namedtuple("State", "v x tv tx invalid")
Detail = namedtuple("Detail", "dwv dwp vp tp r rh s q e2 w ds")


def start(params):
    return State(params.v0, params.x0, ONE, 0, False)


def step(state, dwv, dwp, params, detail=False):
    """One step from the motion increments; returns the new state (and details)."""
    v, x, tv, tx, invalid = state

    # truncation
    order = fp_cmp(v, 0)
    if order == GT:
        vp = v
        tp = tv
    else:
        vp = 0
        tp = 0
        if order == UN:
            invalid = True
    r = rsqrt(vp)
    rh = halve(r)

    # variance
    s = fp_mul(vp, r)
    q = fp_mul(params.xi, dwv)
    e2 = fp_mul(params.kdt, fp_sub(params.theta, vp))
    v_next = fp_add(fp_add(v, e2), fp_mul(q, s))

    # log-price
    w = fp_add(fp_mul(params.rho, dwv), fp_mul(params.rhoc, dwp))
    x_next = fp_add(fp_add(x, fp_sub(params.rdt, fp_mul(params.hdt, vp))), fp_mul(s, w))

    # tangents
    ds = fp_mul(tp, rh)
    tv_next = fp_add(fp_sub(tv, fp_mul(params.kdt, tp)), fp_mul(q, ds))
    tx_next = fp_add(fp_sub(tx, fp_mul(params.hdt, tp)), fp_mul(ds, w))

    new_state = State(v_next, x_next, tv_next, tx_next, invalid)
    if detail:
        return new_state, Detail(dwv, dwp, vp, tp, r, rh, s, q, e2, w, ds)
    return new_state

