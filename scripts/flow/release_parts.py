#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import threading
import time


def run_stream(stream, targets, make, folder, table, lock, start):
    for target in targets:
        began = time.time()
        with open(os.path.join(folder, f"{target}.out"), "w") as output:
            # Descriptors stay open, so that a jobserver of the calling make
            # reaches the part.
            status = subprocess.call([make, "--no-print-directory", target], stdout=output,
                                     stderr=subprocess.STDOUT, close_fds=False)
        ended = time.time()
        with lock:
            with open(table, "a") as stream_file:
                stream_file.write(f"{target}\t{stream}\t{began - start:.0f}\t{ended - began:.0f}\t{status}\n")
        print(f"release: {target} {'passed' if status == 0 else f'FAILED ({status})'} after "
              f"{(ended - began) / 60:.1f} min", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run make targets in streams side by side and time each one")
    parser.add_argument("--folder", required=True, help="where the parts table and each target's output go")
    parser.add_argument("--make", default="make")
    parser.add_argument("--stream", action="append", required=True,
                        help="make targets run one after another, in quotes; streams run side by side")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    table = os.path.join(arguments.folder, "parts.tsv")
    start = time.time()
    with open(table, "w") as stream_file:
        stream_file.write(f"# started\t{time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime(start))}\n")
        stream_file.write("target\tstream\tstart_s\twall_s\tstatus\n")

    lock = threading.Lock()
    threads = [threading.Thread(target=run_stream, args=(index + 1, stream.split(), arguments.make, arguments.folder,
                                                         table, lock, start))
               for index, stream in enumerate(arguments.stream)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [line.split("\t")[0] for line in open(table).read().splitlines()[2:] if line.split("\t")[4] != "0"]
    expected = sum(len(stream.split()) for stream in arguments.stream)
    finished = len(open(table).read().splitlines()) - 2
    if finished != expected:
        print(f"release: FAIL {finished} of {expected} parts recorded")
        return 1
    if failed:
        print(f"release: FAIL {', '.join(failed)}")
        return 1
    print(f"release: every part passed in {(time.time() - start) / 3600:.2f} h")
    return 0


if __name__ == "__main__":
    sys.exit(main())
