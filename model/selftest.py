"""Failing inputs for the design checks"""

import adccal_model as model
import make_cases


def truncating_leak(value, leak, gradient, bits):
    return model.sat(value - (value >> leak) + gradient, bits)


def every_enabled_bin(bins, bin_en):
    return [bool((bin_en >> b) & 1) for b in range(model.BINS)], 0


def delayed_reference(d, i):
    delay = len(model.HIGHPASS) // 2
    return [modulation[(i - delay) % 4] * d[i - delay] for modulation in model.MODULATION]


def build(builder):
    """Build a case on one register latency and without its own assertions."""
    saved = make_cases.LATENCIES
    make_cases.LATENCIES = (30,)
    make_cases.VERIFY = False
    try:
        return builder()
    finally:
        make_cases.LATENCIES = saved
        make_cases.VERIFY = True


def patched(module, name, value, action):
    saved = getattr(module, name)
    setattr(module, name, value)
    try:
        return action()
    finally:
        setattr(module, name, saved)


def dr1():
    # a 16-bit differentiator output clips full-scale tones
    case = patched(model, "D_BITS", 16, lambda: build(make_cases.case_dr1_fullscale))
    return make_cases.dr1_checks(case)


def dr2():
    # a truncating leak pulls negative values up
    case = patched(model, "leak_update", truncating_leak, lambda: build(make_cases.case_dr2_leak))
    return make_cases.dr2_checks([r for r in case.model.rounds if r.kind != "apply"])


def dr3():
    # the timing pass without the offset subtraction
    case = build(make_cases.case_dr3_offsets)
    first = next(r for r in case.model.rounds if r.kind != "apply")
    raw, _, start, step = first.timing_inputs
    coefficients, _ = model.timing_pass(raw, [0, 0, 0, 0], start, step, case.model.taps)
    return [make_cases.dr3_check(coefficients)]


def dr5():
    # bin 128 and the duplicate bin left enabled
    case = patched(model, "effective_bins", every_enabled_bin, lambda: build(make_cases.case_dr5_bins))
    return make_cases.dr5_checks(case)


def apply_only_on_request(self, data):
    return bool(data & model.APPLY)


def keep_moved_weights(self, t):
    return None


def dr12():
    # values written while stopped wait for the first commit of a round
    case = patched(model.Adccal, "applies_first", apply_only_on_request, lambda: build(make_cases.case_core_reset))
    return make_cases.dr12_checks(case)


def dr13():
    # a moved bin keeps the weights of its old index
    case = patched(model.Adccal, "clear_moved_weights", keep_moved_weights,
                   lambda: build(make_cases.case_core_reset))
    return make_cases.dr13_checks(case)


def narrowband():
    # the modulated derivative delayed by the filter's group delay instead of filtered
    return [patched(model, "filtered_reference", delayed_reference, make_cases.narrowband_check)]


def run():
    failures = 0
    for name, test in (("DR-1", dr1), ("DR-2", dr2), ("DR-3", dr3), ("DR-5", dr5), ("DR-10", narrowband),
                       ("DR-12", dr12), ("DR-13", dr13)):
        print(f"selftest {name}: feeding a failing input")
        results = test()
        for result in results:
            print(f"  {result}")
        if all(result.passed for result in results):
            print(f"  selftest {name}: the check did not fail")
            failures += 1
        else:
            print(f"  selftest {name}: failed as expected")
    print("selftest " + ("PASS" if failures == 0 else f"FAIL ({failures} checks never failed)"))
    return 1 if failures else 0
