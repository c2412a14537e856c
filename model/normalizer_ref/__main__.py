import argparse
import sys

from .engine import ModelError, Normalizer
from .results import write_expected
from .stimulus import StimulusError, parse


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m normalizer_ref",
                                     description="Expected windows, events and credits for a cell stream.")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output", required=True, help="expected-output file")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.stimulus) as handle:
            text = handle.read()
    except OSError as error:
        print(f"{arguments.stimulus}: {error.strerror}", file=sys.stderr)
        return 2
    try:
        items = parse(text)
        if not items:
            raise StimulusError(0, "no events in the stimulus")
        result = Normalizer().run(items)
    except (StimulusError, ModelError) as error:
        print(f"{arguments.stimulus}: {error}", file=sys.stderr)
        return 2

    with open(arguments.output, "w") as handle:
        write_expected(result, handle, source=arguments.stimulus)
    lost = sum(1 for window in result.windows if window.lost)
    print(f"{arguments.stimulus}: {len(result.windows) - lost} windows, {lost} lost, "
          f"{sum(1 for event in result.events if not isinstance(event, str))} events, {len(result.reads)} reads"
          + (f", {result.ignored_cells} cells ignored while rx_ready was low" if result.ignored_cells else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
