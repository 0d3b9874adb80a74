# sourced by .ci/run: the four project tools must be on PATH
for command in gatesyn laypnr poppy eqcheck; do
    command -v "$command" > /dev/null || { echo "missing command: $command"; exit 1; }
done
