# Takes R14's fix out of the deframer, so a word written in the cycle of a refusal ahead no longer cuts its IU; the unit bench must fail.
s/head_drop & (written | body_word)/head_drop \& written/
