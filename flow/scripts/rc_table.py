import re, sys
def read(path):
    names = {}
    nets = {}
    cur = None
    section = None
    with open(path) as f:
        for line in f:
            t = line.split()
            if not t:
                continue
            if t[0] == '*NAME_MAP':
                section = 'map'; continue
            if section == 'map' and t[0].startswith('*') and len(t) == 2 and t[0][1:].isdigit():
                names[t[0]] = t[1]; continue
            if t[0] == '*D_NET':
                section = None
                cur = names.get(t[1], t[1])
                nets[cur] = dict(total=float(t[2]), ground=0.0, coupling=0.0, res=0.0, nres=0)
                continue
            if t[0] in ('*CAP', '*RES', '*CONN', '*END'):
                section = t[0]; continue
            if cur and section == '*CAP':
                if len(t) == 3:
                    nets[cur]['ground'] += float(t[2])
                else:
                    nets[cur]['coupling'] += float(t[3])
            elif cur and section == '*RES':
                nets[cur]['res'] += float(t[3]); nets[cur]['nres'] += 1
    return nets

nets = read(sys.argv[1])
scale = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0
print("%-8s %-8s %9s %9s %9s %9s" % ("layer", "config", "R ohm/um", "Cg fF/um", "Cc fF/um", "C fF/um"))
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    for config in ["alone", "half", "dense", "typical", "dense3d"]:
        a = nets["%s_%s_100_v" % (layer, config)]
        b = nets["%s_%s_300_v" % (layer, config)]
        d = lambda k: (b[k] - a[k]) / 200.0 * scale
        print("%-8s %-8s %9.4f %9.4f %9.4f %9.4f" % (layer, config, d('res'), d('ground') * 1e3, d('coupling') * 1e3, d('total') * 1e3))
print()
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    for u in (30, 35, 45, 50, 70):
        if "%s_u%d_200_v" % (layer, u) not in nets: continue
        a = nets["%s_u%d_200_v" % (layer, u)]
        b = nets["%s_u%d_1000_v" % (layer, u)]
        d = lambda k: (b[k] - a[k]) / 800.0 * scale
        print("%-8s %-8s %9.4f %9.4f %9.4f %9.4f" % (layer, "rand%d" % u, d('res'), d('ground') * 1e3, d('coupling') * 1e3, d('total') * 1e3))
# via chains
print()
for cut in ["Via1", "Via2", "Via3", "Via4"]:
    a = nets["chain_%s_1" % cut]; b = nets["chain_%s_11" % cut]
    print("%s: R(1 via chain) %.3f ohm, R(11) %.3f ohm, nres %d/%d, C %.4f/%.4f pF" % (cut, a['res'], b['res'], a['nres'], b['nres'], a['total'], b['total']))
