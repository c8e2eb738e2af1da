/CLOSE FENCE/,$ s/if (commit_ready)/if (frame_retire)/
