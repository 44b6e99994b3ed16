#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_solver_program.py   Schedule and rows of the solver program table
# ------------------------------------------------------------------------------
# Solver program generator.  One cluster runs two segments (phase 0 and 1)
# on one float unit, one reciprocal, one converter and one finish unit.
# Both clusters run the same program.  Output: program.json, and the
# Verilog program table with --verilog.
import collections
import os
import json
import sys

# Latencies, cycles from issue to the first cycle that may read the result.
LAT_MUL = 3
LAT_FMA = 7
LAT_RCP = 8          # read through the C port two cycles after issue, then registered
LAT_LOAD = 6
CREAD = 2            # the C port is read two cycles after issue

MOMENTS = dict(ss0=0, ss1=1, ss2=2, sd0=3, sd1=4, sd2=5, sd3=6, dd0=7, dd1=8, dd2=9,
               dd3=10, dd4=11, es0=12, es1=13, ed0=14, ed1=15, ed2=16, g0=17, g1=18)
CONSTS = ('K2', 'K478', 'K56882', 'Km2', 'K477', 'K239', 'K1')
CONST_VALUES = dict(K2=2, K478=478, K56882=56882, Km2=-2, K477=477, K239=239, K1=1)
FIN_STEPS = ('c0', 'pf', 'c1', 'c2', 'gf', 'g0', 'g1a', 'g1b')


class Op:
    def __init__(self, kind, dst, a=None, b=None, c=None, info=None):
        self.kind, self.dst, self.a, self.b, self.c, self.info = kind, dst, a, b, c, info
        self.t = None
        self.seg = None

    def sources(self):
        return [(f, getattr(self, f)) for f in ('a', 'b', 'c')
                if getattr(self, f) is not None and getattr(self, f) not in CONSTS
                and getattr(self, f) != 'ZERO']


def segment_ops():
    loads, ops, fins = [], [], []
    upper = {
        (0, 0): [('ss0', 1)], (0, 1): [('ss1', 1)], (0, 2): [('sd0', 1)],
        (0, 3): [('sd1', 1)], (0, 4): [('sd2', 1)],
        (1, 1): [('ss1', 1), ('ss2', 2)],
        (1, 3): [('sd1', 1), ('sd2', 2)], (1, 4): [('sd2', 2), ('sd3', 3)],
        (2, 2): [('dd0', 1)], (2, 3): [('dd1', 1)], (2, 4): [('dd2', 1)],
        (3, 3): [('dd1', 1), ('dd2', 2)], (3, 4): [('dd2', 2), ('dd3', 3)],
        (4, 4): [('dd2', 1), ('dd3', 6), ('dd4', 6)],
    }
    cur = {}
    for (i, j), seq in upper.items():
        name = 'N%d%d' % (i, j)
        loads.append(Op('LOAD', name, info=seq))
        cur[(i, j)] = name
    cur[(1, 2)] = cur[(0, 3)]
    for i in range(5):
        for j in range(i):
            cur[(i, j)] = cur[(j, i)]
    right = ['es0', 'es1', 'ed0', 'ed1', 'ed2']
    b = []
    for i in range(5):
        loads.append(Op('LOAD', 'b%d' % i, info=[(right[i], 1)]))
        b.append('b%d' % i)
    loads.append(Op('LOAD', 'fg0', info=[('g0', 1)]))
    loads.append(Op('LOAD', 'fg1', info=[('g1', 1)]))
    version = collections.Counter()

    def new(base):
        version[base] += 1
        return '%s.%d' % (base, version[base])
    r = []
    for k in range(5):
        r.append('r%d' % k)
        ops.append(Op('RCP', r[k], c=cur[(k, k)]))
        for i in range(k + 1, 5):
            factor = 'l%d%d' % (k, i)
            ops.append(Op('MUL', factor, a=r[k], b=cur[(i, k)]))
            for j in range(k + 1, 5):
                n = new('N%d%d' % (i, j))
                ops.append(Op('MS', n, c=cur[(i, j)], a=factor, b=cur[(k, j)]))
                cur[(i, j)] = n
            n = new('b%d' % i)
            ops.append(Op('MS', n, c=b[i], a=factor, b=b[k]))
            b[i] = n
    x = [None] * 5
    for i in range(4, -1, -1):
        acc = b[i]
        for j in range(i + 1, 5):
            n = new('acc%d' % i)
            ops.append(Op('MS', n, c=acc, a=x[j], b=cur[(i, j)]))
            acc = n
        x[i] = 'x%d' % i
        ops.append(Op('MUL', x[i], a=r[i], b=acc))
    ops += [
        Op('MUL', 't1', a=x[2], b='K2'),
        Op('MA', 'p0a', c='t1', a=x[3], b='K478'),
        Op('MA', 'p0', c='p0a', a=x[4], b='K56882'),
        Op('MUL', 't2', a=x[3], b='Km2'),
        Op('MS', 'p1', c='t2', a=x[4], b='K477'),
        Op('MA', 'a0', c=x[0], a=x[1], b='K239'),
        Op('MS', 'a1', c='ZERO', a=x[1], b='K1'),
        Op('MUL', 'g0p', a='fg0', b='a0'),
        Op('MUL', 'g1a', a='fg1', b='a0'),
        Op('MUL', 'g1b', a='fg0', b='a1'),
    ]
    fins = [
        Op('FIN', 'F.c0', c='p0', info='c0'),
        Op('FIN', 'F.pf', c='p0', info='pf'),
        Op('FIN', 'F.c1', c='p1', info='c1'),
        Op('FIN', 'F.c2', c=x[4], info='c2'),
        Op('FIN', 'F.gf', c='a0', info='gf'),
        Op('FIN', 'F.g0', c='g0p', info='g0'),
        Op('FIN', 'F.g1a', c='g1a', info='g1a'),
        Op('FIN', 'F.g1b', c='g1b', info='g1b'),
    ]
    return loads, ops, fins


def latency(op):
    return dict(MUL=LAT_MUL, MS=LAT_FMA, MA=LAT_FMA, RCP=LAT_RCP, LOAD=LAT_LOAD, FIN=4)[op.kind]


def read_offset(op, field):
    # cycle of the read relative to issue
    if field == 'c':
        return CREAD
    return 0


def file_of(op):
    if op.kind == 'LOAD':
        return 'R' if op.dst[1].startswith('fg') else 'M'
    return dict(MS='M', MA='M', MUL='L', RCP='R').get(op.kind)


def build_schedule():
    segs = []
    for s in range(2):
        loads, ops, fins = segment_ops()
        for o in loads + ops + fins:
            o.seg = s
            o.dst = (s, o.dst)
            for f in ('a', 'b', 'c'):
                v = getattr(o, f)
                if v is not None and v not in CONSTS and v != 'ZERO':
                    setattr(o, f, (s, v))
        segs.append((loads, ops, fins))
    allops = [o for p in segs for g in p for o in g]
    users = collections.defaultdict(list)
    for o in allops:
        for f, v in o.sources():
            users[v].append((o, f))
    prio = {}

    def longest(o):
        if id(o) not in prio:
            tails = [longest(u) - read_offset(u, f) for u, f in users.get(o.dst, [])]
            prio[id(o)] = latency(o) + max(tails or [0])
        return prio[id(o)]
    for o in allops:
        longest(o)

    ready = {}
    # loads: segment s reads on cycles of parity s, entries back to back
    for s, (loads, _, _) in enumerate(segs):
        order = sorted(loads, key=lambda o: (-prio[id(o)], o.dst))
        t = s
        for o in order:
            o.reads = []
            for n, (moment, mult) in enumerate(o.info):
                o.reads.append((t, MOMENTS[moment], mult, n == 0, n == len(o.info) - 1))
                t += 2
            o.t = o.reads[-1][0]
            ready[o.dst] = o.t + LAT_LOAD
    pending = [o for p in segs for g in p[1:] for o in g]
    last_op = {}
    for s, (_, ops, _) in enumerate(segs):
        last_op[s] = ops
    t = 0
    schedule = collections.defaultdict(dict)
    fin_next = {}
    while pending:
        issued = {}
        cand = []
        for o in pending:
            ok = all(v in ready and ready[v] <= t + read_offset(o, f) for f, v in o.sources())
            if o.kind == 'FIN':
                ok = ok and all(p.dst in ready and ready[p.dst] <= t + CREAD for p in last_op[o.seg])
                if o.info == 'g1b':
                    ok = ok and fin_next.get(o.seg) == t
                elif o.seg in fin_next and fin_next[o.seg] is not None and fin_next[o.seg] >= t:
                    ok = False
            cand.append(o) if ok else None
        cand.sort(key=lambda o: (0 if o.info == 'g1b' else 1, -prio[id(o)], o.seg))
        for o in cand:
            unit = 'F' if o.kind in ('MUL', 'MS', 'MA') else o.kind
            cport = o.kind in ('MS', 'MA', 'RCP', 'FIN')
            if unit == 'F' and 'F' in issued:
                continue
            if cport and 'C' in issued:
                continue
            if unit in ('RCP', 'FIN') and unit in issued:
                continue
            issued[unit] = o
            if cport:
                issued['C'] = o
            o.t = t
            ready[o.dst] = t + latency(o)
            pending.remove(o)
            if o.kind == 'FIN':
                fin_next[o.seg] = t + 1 if o.info == 'g1a' else None
        t += 1
    return segs, ready, prio


def allocate(segs, ready):
    allops = [o for p in segs for g in p for o in g]
    last = {}
    for o in allops:
        for f, v in o.sources():
            last[v] = max(last.get(v, -1), o.t + read_offset(o, f))
    regs, count = {}, {}
    for cls in ('M', 'L', 'R'):
        vals = sorted([o for o in allops if file_of(o) == cls], key=lambda o: (ready[o.dst], o.dst))
        free = []
        for o in vals:
            write = ready[o.dst] - 1     # written at the end of this cycle
            first = None
            if o.kind == 'LOAD':
                write = o.t + LAT_LOAD - 1
            for idx, lr in enumerate(free):
                if lr <= write:
                    first = idx
                    break
            if first is None:
                free.append(None)
                first = len(free) - 1
            free[first] = last.get(o.dst, write + 1)
            regs[o.dst] = (cls, first)
        count[cls] = len(free)
    return regs, count


def program(segs, ready, regs):
    allops = [o for p in segs for g in p for o in g]
    end = max(ready[o.dst] for p in segs for o in p[2]) + 1
    rows = [dict() for _ in range(end + 4)]

    def ref(v):
        if v in CONSTS:
            return ('K', CONSTS.index(v))
        if v == 'ZERO':
            return ('Z', 0)
        return regs[v]
    for o in allops:
        if o.kind == 'LOAD':
            for (t, moment, mult, first, final) in o.reads:
                row = rows[t]
                assert 'load' not in row
                row['load'] = dict(moment=moment, mult=mult, clear=first, final=final,
                                   dst=regs[o.dst] if final else None)
            continue
        row = rows[o.t]
        if o.kind in ('MUL', 'MS', 'MA'):
            assert 'fma' not in row
            row['fma'] = dict(mode=o.kind, a=ref(o.a), b=ref(o.b), dst=regs[o.dst], seg=o.seg)
        if o.kind in ('MS', 'MA', 'RCP', 'FIN'):
            crow = rows[o.t + CREAD]
            assert 'cread' not in crow
            use = dict(MS='fma', MA='fma', RCP='rcp', FIN='fin')[o.kind]
            crow['cread'] = dict(src=ref(o.c), use=use, seg=o.seg)
            if o.kind == 'RCP':
                crow['cread']['dst'] = regs[o.dst]
            if o.kind == 'FIN':
                crow['cread']['step'] = o.info
    return rows


# ------------------------------------------------------------------------------
# Encoding
# ------------------------------------------------------------------------------

SIZES = dict(M=36, L=16, R=14)
FIELDS = [('fma_valid', 1), ('fma_mode', 2), ('fma_lane', 1), ('fma_a', 5), ('fma_b', 6), ('fma_dst', 6),
          ('c_use', 2), ('c_src', 6), ('c_lane', 1), ('c_rcp', 4), ('c_step', 3),
          ('ld_valid', 1), ('ld_source', 5), ('ld_scale', 2), ('ld_clear', 1), ('ld_final', 1), ('ld_target', 7)]


def encode(row):
    f = collections.defaultdict(int)
    if 'fma' in row:
        op = row['fma']
        f['fma_valid'] = 1
        f['fma_mode'] = dict(MUL=0, MS=1, MA=2)[op['mode']]
        f['fma_lane'] = op['seg']
        cls, i = op['a']
        f['fma_a'] = i if cls == 'L' else SIZES['L'] + i
        assert cls in 'LR'
        cls, i = op['b']
        assert cls in 'MK'
        f['fma_b'] = i if cls == 'M' else SIZES['M'] + i
        f['fma_dst'] = op['dst'][1]
    if 'cread' in row:
        cr = row['cread']
        f['c_use'] = dict(fma=1, rcp=2, fin=3)[cr['use']]
        cls, i = cr['src']
        f['c_src'] = dict(M=i, L=SIZES['M'] + i, Z=63)[cls]
        f['c_lane'] = cr['seg']
        if cr['use'] == 'rcp':
            f['c_rcp'] = cr['dst'][1]
        if cr['use'] == 'fin':
            f['c_step'] = FIN_STEPS.index(cr['step'])
    if 'load' in row:
        ld = row['load']
        f['ld_valid'] = 1
        f['ld_source'] = ld['moment']
        f['ld_scale'] = {1: 0, 2: 1, 3: 2, 6: 3}[ld['mult']]
        f['ld_clear'] = int(ld['clear'])
        f['ld_final'] = int(ld['final'])
        if ld['final']:
            cls, i = ld['dst']
            f['ld_target'] = i if cls == 'M' else 64 + i
    word, pos = 0, 0
    for name, width in FIELDS:
        assert f[name] < (1 << width), (name, f[name])
        word |= f[name] << pos
        pos += width
    return word, pos


def verilog(rows, last_fin):
    width = sum(w for _, w in FIELDS)
    lines = []
    for t, row in enumerate(rows):
        word, _ = encode(row)
        if word:
            lines.append("            8'd%-3d: row = %d'h%0*x;" % (t, width, (width + 3) // 4, word))
    return width, lines


def main():
    segs, ready, prio = build_schedule()
    regs, count = allocate(segs, ready)
    for k in count:
        assert count[k] <= SIZES[k], count
    rows = program(segs, ready, regs)
    while rows and not rows[-1]:
        rows.pop()
    last_fin = max(t for t, r in enumerate(rows) if 'cread' in r and r['cread']['use'] == 'fin')
    width, lines = verilog(rows, last_fin)
    out_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'build', 'solver_program')
    os.makedirs(out_dir, exist_ok=True)
    json.dump(dict(rows=rows, count=count), open(os.path.join(out_dir, 'program.json'), 'w'), indent=0)
    open(os.path.join(out_dir, 'program_rows.v'), 'w').write('\n'.join(lines) + '\n')
    print('rows', len(rows), 'last fin read', last_fin, 'width', width, 'files', count)
    for k in CONSTS:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import tge_fp
        m, e = tge_fp.fint(CONST_VALUES[k])
        print(k, m & 0x3ffff, e & 0x3ff, m, e)


if __name__ == '__main__':
    main()
