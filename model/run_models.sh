#!/bin/sh
# Murphi models, reference model self-test, directed cases and figures
set -u
cd "$(dirname "$0")/.."
out=build/models
mkdir -p "$out"
export PYTHONDONTWRITEBYTECODE=1
status=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "MODEL FAIL rumur is not installed (apt-get install rumur)"
    exit 1
fi

python3 model/murphi/run_murphi.py --out "$out" --threads 2 || status=1
python3 -m unittest discover -s model -p 'test_*.py' 2>&1 | tee "$out/selftest.log"
grep -q '^OK' "$out/selftest.log" || status=1
python3 model/make_cases.py --check tests/cases/model_*.txt | tee "$out/cases.log" || status=1
python3 model/predict.py --out "$out/predictions.txt" || status=1

if [ "$status" -eq 0 ]; then
    echo "MODEL PASS"
else
    echo "MODEL FAIL"
fi
exit "$status"
