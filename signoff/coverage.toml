# Coverage exclusions, each with the reason that no input reaches the code
