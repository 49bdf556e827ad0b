import sys

sys.path.insert(0, sys.argv[1])
import dmr_model

mismatches = 0
lines = 0
with open(sys.argv[2]) as results:
    for line in results:
        fields = line.split()
        inputs = int(fields[0], 16)
        count = int(fields[1], 16)
        llr = int(fields[2], 16)
        sample = inputs & 0xFFFF
        scale = (inputs >> 16) & 0xFF
        m = (inputs >> 24) & 7
        i = (sample >> 8) - 256 if sample >> 15 else sample >> 8
        q = (sample & 0xFF) - 256 if sample & 0x80 else sample & 0xFF
        expected = dmr_model.demap(i, q, m, scale)
        word = 0
        for k, value in enumerate(expected):
            word |= (value & 0x3F) << (6 * k)
        lines += 1
        if count != len(expected) or llr != word:
            mismatches += 1
            if mismatches <= 10:
                print(f"mismatch: i {i} q {q} m {m} scale {scale}: got {count} {llr:018x}, model {len(expected)} {word:018x}")

if lines == 0 or mismatches:
    print(f"FAIL dmr_demap against dmr_model: {mismatches} mismatches in {lines} results")
    sys.exit(1)
print(f"PASS dmr_demap against dmr_model: {lines} results")
