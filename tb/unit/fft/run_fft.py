#!/usr/bin/env python3
# ============================================================================
# run_fft.py : fft256 unit cases against the bit-accurate model
# ============================================================================
import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import fft_model  # noqa: E402  (model/fft_model.py)

TAGS = [0, 1, 2, 4, 5, 6]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def symbol(rng, kind, level):
    n = np.arange(256)
    if kind == 'noise':
        values = rng.standard_normal(256) * level + 1j * rng.standard_normal(256) * level
    elif kind == 'tone':
        values = level * np.exp(2j * np.pi * rng.integers(256) * n / 256)
    elif kind == 'dc':
        values = np.full(256, level + 0j)
    elif kind == 'full':
        values = rng.choice([-32768, 32767], 256) + 1j * rng.choice([-32768, 32767], 256)
    else:
        values = np.zeros(256)
    clipped = []
    for v in values:
        re = int(max(-32768, min(32767, np.round(v.real))))
        im = int(max(-32768, min(32767, np.round(v.imag))))
        clipped.append(complex(re, im))
    return clipped


def pattern(rng, style, length):
    if style == 'full':
        return [True] * length
    if style == 'paced':
        return [(c % 3) != 2 for c in range(length)]
    return list(rng.random(length) < 0.6)


def build_case(name, seed):
    rng = np.random.default_rng(seed)
    frames = []   # (tag, samples, complete)
    if name == 'back_to_back':
        style = 'full'
        plan = [('noise', 3000, 256), ('noise', 2, 256), ('tone', 20000, 256),
                ('full', 0, 256), ('noise', 30, 256), ('noise', 8000, 256)]
    elif name == 'paced':
        style = 'paced'
        plan = [('noise', 500, 256), ('tone', 100, 256), ('noise', 12000, 256),
                ('noise', 1, 256), ('zero', 0, 256), ('noise', 40, 256)]
    elif name == 'random':
        style = 'random'
        plan = [('noise', 200, 256), ('noise', 25000, 256), ('tone', 3, 256),
                ('noise', 5000, 256)]
    elif name == 'quiet':
        style = 'paced'
        plan = [('noise', 0.4, 256), ('noise', 0.8, 256), ('tone', 1, 256), ('noise', 1.2, 256),
                ('dc', 1, 256), ('tone', 2, 256), ('noise', 1.6, 256), ('zero', 0, 256)]
    elif name == 'cut':
        style = 'full'
        plan = [('noise', 700, 256), ('noise', 900, 150), ('noise', 300, 256),
                ('noise', 300, 255), ('noise', 60, 256), ('noise', 60, 1),
                ('noise', 4000, 256), ('noise', 100, 200)]
    else:
        raise ValueError(name)
    for number, (kind, level, length) in enumerate(plan):
        samples = symbol(rng, kind, level)[:length]
        frames.append((TAGS[number % len(TAGS)], samples, length == 256))

    words = []
    valid_pattern = pattern(rng, style, 256 * 4 * len(frames))
    cursor = 0
    for tag, samples, _ in frames:
        for index, value in enumerate(samples):
            while not valid_pattern[cursor]:
                words.append(0)
                cursor += 1
            cursor += 1
            word = (1 << 38) | ((index == 0) << 37) | (tag << 32)
            word |= (int(value.real) & 0xFFFF) << 16 | (int(value.imag) & 0xFFFF)
            words.append(word)
    return frames, words


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def parse_log(path):
    writes, dones, stray = [], [], []
    with open(path) as log:
        for line in log:
            field = line.split()
            if field[0] == 'W':
                writes.append(tuple(int(v) for v in field[1:]))
            elif field[0] == 'D':
                dones.append(tuple(int(v) for v in field[1:]))
            else:
                stray.append(line)
    return writes, dones, stray


def check(frames, writes, dones, stray, corrupt=None):
    errors = []
    complete = [(tag, samples) for tag, samples, done in frames if done]
    if corrupt == 'done' and dones:
        dones = dones[:-1]
    if stray:
        errors.append(f'saturation count without a write: {stray[0].strip()}')
    if len(dones) != len(complete):
        errors.append(f'{len(dones)} sym_done for {len(complete)} complete symbols')
    if len(writes) != 240 * len(complete):
        errors.append(f'{len(writes)} writes for {len(complete)} complete symbols')
    worst = {}
    for number, (tag, samples) in enumerate(complete):
        expected, shift = fft_model.resource_elements(samples)
        if corrupt == 'value' and number == 0:
            k, i, q, clipped = expected[7]
            expected[7] = (k, i + 1, q, clipped)
        exact = fft_model.exact_elements(samples, shift)
        if corrupt == 'bound' and number == 0:
            k = expected[7][0]
            exact[k] = (exact[k][0] + 5, exact[k][1], exact[k][2])
        limit = fft_model.bound_of(shift)
        chunk = writes[240 * number:240 * (number + 1)]
        for (k, i, q, clipped), got in zip(expected, chunk):
            cycle, got_tag, word, lane, got_i, got_q, sat = got
            if (got_tag, word, lane, got_i, got_q, sat) != (tag, k // 4, k % 4, i, q, clipped):
                errors.append(f'symbol {number} k {k}: got tag {got_tag} word {word} lane {lane} '
                              f'I {got_i} Q {got_q} sat {sat}, expected tag {tag} I {i} Q {q} sat {clipped}')
                break
            error = max(abs(got_i - exact[k][0]), abs(got_q - exact[k][1]))
            worst[shift] = max(worst.get(shift, 0), error)
            if error > limit:
                errors.append(f'symbol {number} k {k}: {error} LSB off round(Y / 2^{shift}), '
                              f'bound {limit}')
                break
        if number < len(dones):
            cycle, got_tag, got_shift = dones[number]
            if (got_tag, got_shift) != (tag, shift):
                errors.append(f'symbol {number}: sym_done tag {got_tag} shift {got_shift}, '
                              f'expected {tag} {shift}')
            if chunk and cycle != chunk[-1][0] + 1:
                errors.append(f'symbol {number}: sym_done at {cycle}, last write at {chunk[-1][0]}')
    cycles = [w[0] for w in writes]
    if len(set(cycles)) != len(cycles):
        errors.append('two writes in one cycle')
    return errors, worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--binary', default=os.path.join(HERE, 'obj_fft', 'Vtb_fft256'))
    parser.add_argument('--work', default=os.path.join(HERE, 'work'))
    parser.add_argument('--corrupt', choices=['value', 'bound', 'done'],
                        help='spoil one expected RE, one exact RE or one sym_done, '
                             'so that the check must fail')
    parser.add_argument('cases', nargs='*',
                        default=['back_to_back', 'paced', 'random', 'cut', 'quiet'])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0
    for seed, name in enumerate(args.cases):
        frames, words = build_case(name, seed + 11)
        stim = os.path.join(args.work, f'{name}.hex')
        log = os.path.join(args.work, f'{name}.log')
        with open(stim, 'w') as handle:
            handle.write('\n'.join(f'{w:010x}' for w in words) + '\n')
        subprocess.run([args.binary, f'+stim={stim}', f'+log={log}', f'+cycles={len(words)}'],
                       check=True, stdout=subprocess.DEVNULL)
        writes, dones, stray = parse_log(log)
        errors, worst = check(frames, writes, dones, stray, args.corrupt)
        status = 'PASS' if not errors else 'FAIL'
        spread = ', '.join(f's {shift}: {worst[shift]}' for shift in sorted(worst))
        print(f'{status} {name}: {len(dones)} symbols, LSB off round(Y / 2^s) at {spread}')
        for error in errors[:5]:
            print('    ' + error)
        passed += not errors
        failed += bool(errors)
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
